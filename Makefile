SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
export THREADS ?= 8
KIT := $(FLOW_HOME)/platforms/asap7

OPENROAD := openroad -exit -no_init -threads $(THREADS)
YOSYS := yosys -q -c

BANK := build/tmu_bank
TOP := build/tmu_top
EARLY := $(BANK)/early

export BANK_SDC := constraints/tmu_bank.func.sdc
export TOP_SDC := constraints/tmu_top.func.sdc

RTL := rtl/tmu_pkg.sv $(filter-out rtl/tmu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BANK_RTL := rtl/tmu_pkg.sv $(sort $(wildcard rtl/tmu_bank*.sv)) \
  rtl/tmu_sram_256x128.sv rtl/tmu_sram_256x34.sv rtl/tmu_clock_gate.sv

# the top reads the bank's timing view in place of its rtl
TOP_SYNTH_RTL := $(filter-out rtl/tmu_bank% rtl/tmu_sram_256x34.sv,$(RTL))

FLOW_LIB := flow/lib/kit.tcl flow/lib/flow.tcl
SYNTH_LIB := flow/lib/kit.tcl flow/lib/yosys.tcl

.PHONY: all place synth-bank floorplan-bank scan-bank place-bank abstract-bank \
  synth-top floorplan-top scan-top place-top images images-final images-congestion cts-bank route-bank final-bank views-bank views-bank-shift cts-top route-top final-top views-top final signoff signoff-bank signoff-top scan-sim-final test model early check-floorplan \
  check-floorplan-top ci clean-flow eco-bank eco-top eco-fix-top scan-stitch-bank scan-stitch-top scan-sim scan-sim-fault clock-trial

all: place

place: place-bank place-top

synth-bank: $(BANK)/synth.v
floorplan-bank: $(BANK)/floorplan.odb
scan-bank: $(BANK)/scan.odb
place-bank: $(BANK)/placed.odb
abstract-bank: $(EARLY)/tmu_bank.lef $(foreach corner,SS TT FF,$(EARLY)/tmu_bank_$(corner).lib)
cts-bank: $(BANK)/cts.odb
route-bank: $(BANK)/routed.odb
final-bank: $(BANK)/final.odb
views-bank: $(BANK)/tmu_bank.lef $(foreach corner,SS TT FF,$(BANK)/tmu_bank_$(corner).lib)

synth-top: $(TOP)/synth.v
floorplan-top: $(TOP)/floorplan.odb
scan-top: $(TOP)/scan.odb
place-top: $(TOP)/placed.odb
cts-top: $(TOP)/cts.odb
route-top: $(TOP)/routed.odb
final-top: $(TOP)/final.odb


final: final-bank views-bank views-bank-shift final-top views-top

images: $(BANK)/placed.png $(TOP)/placed.png
images-final: $(BANK)/final.png $(TOP)/final.png

# liberty unpacked for yosys and abc
LIB_DIR := build/flow/lib
LIB_NAMES := $(foreach vt,L R SL,$(foreach corner,SS TT FF, \
  asap7sc7p5t_AO_$(vt)VT_$(corner)_nldm_211120 asap7sc7p5t_OA_$(vt)VT_$(corner)_nldm_211120 \
  asap7sc7p5t_SIMPLE_$(vt)VT_$(corner)_nldm_211120 asap7sc7p5t_INVBUF_$(vt)VT_$(corner)_nldm_220122 \
  asap7sc7p5t_SEQ_$(vt)VT_$(corner)_nldm_220123))
LIBS := $(addprefix $(LIB_DIR)/,$(addsuffix .lib,$(LIB_NAMES)))

$(LIB_DIR)/%.lib: $(KIT)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	zcat $< > $@

$(LIB_DIR)/%.lib: $(KIT)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	cp $< $@

# a stage's stamp holds the hashes of its inputs and of the stage before it, and is rewritten only
# when one changes, so a stage reruns on a change of content and never on a date
define stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

FORCE:

# bank
$(eval $(call stamp,$(BANK)/synth.hash,$(BANK_RTL) $(SYNTH_LIB) flow/tmu_bank/synth.tcl))
$(eval $(call stamp,$(BANK)/floorplan.hash,$(BANK)/synth.hash $(FLOW_LIB) $(BANK_SDC) \
  flow/tmu_bank/setup.tcl flow/tmu_bank/floorplan.tcl flow/tmu_bank/pdn.tcl))
$(eval $(call stamp,$(BANK)/scan.hash,$(BANK)/floorplan.hash flow/scan_swap.tcl))
$(eval $(call stamp,$(BANK)/placed.hash,$(BANK)/scan.hash flow/tmu_bank/place.tcl flow/tmu_bank/route.tcl))
$(eval $(call stamp,$(BANK)/abstract.hash,$(BANK)/placed.hash flow/tmu_bank/abstract.tcl))

$(BANK)/synth.v: $(BANK)/synth.hash | $(LIBS)
	RTL_FILES="$(BANK_RTL)" $(YOSYS) flow/tmu_bank/synth.tcl -l $(BANK)/synth.log

$(BANK)/floorplan.odb: $(BANK)/floorplan.hash | $(BANK)/synth.v
	$(OPENROAD) flow/tmu_bank/floorplan.tcl 2>&1 | tee $(BANK)/floorplan.log

$(BANK)/scan.odb: $(BANK)/scan.hash | $(BANK)/floorplan.odb
	BLOCK=tmu_bank $(OPENROAD) flow/scan_swap.tcl 2>&1 | tee $(BANK)/scan.log

$(BANK)/placed.odb: $(BANK)/placed.hash | $(BANK)/scan.odb
	$(OPENROAD) flow/tmu_bank/place.tcl 2>&1 | tee $(BANK)/place.log

# views: one corner a session, or every view gets the slow clock-to-output
$(EARLY)/tmu_bank.lef $(EARLY)/tmu_bank_SS.lib &: $(BANK)/abstract.hash | $(BANK)/placed.odb
	@mkdir -p $(EARLY)
	ABSTRACT_STAGE=placed CORNER=SS $(OPENROAD) flow/tmu_bank/abstract.tcl 2>&1 | tee $(EARLY)/abstract_SS.log

$(EARLY)/tmu_bank_TT.lib $(EARLY)/tmu_bank_FF.lib: $(EARLY)/tmu_bank_%.lib: $(BANK)/abstract.hash | $(BANK)/placed.odb
	@mkdir -p $(EARLY)
	ABSTRACT_STAGE=placed CORNER=$* $(OPENROAD) flow/tmu_bank/abstract.tcl 2>&1 | tee $(EARLY)/abstract_$*.log

$(eval $(call stamp,$(BANK)/cts.hash,$(BANK)/stitched.hash flow/lib/clock.tcl flow/tmu_bank/cts.tcl flow/tmu_bank/route.tcl))
$(eval $(call stamp,$(BANK)/global_route.hash,$(BANK)/cts.hash flow/global_route.tcl flow/tmu_bank/route.tcl))
$(eval $(call stamp,$(BANK)/routed.hash,$(BANK)/global_route.hash flow/detail_route.tcl))
$(eval $(call stamp,$(BANK)/eco.hash,$(BANK)/routed.hash flow/extract.tcl flow/lib/clock.tcl flow/lib/eco.tcl flow/lib/eco_route.tcl flow/eco.tcl flow/eco.sh \
  flow/eco_shift.tcl flow/tmu_bank/eco_settings.tcl))
$(eval $(call stamp,$(BANK)/eco_wire.hash,$(BANK)/eco.hash flow/extract.tcl flow/eco_wire.tcl flow/lib/eco_route.tcl \
  flow/tmu_bank/eco_settings.tcl))
$(eval $(call stamp,$(BANK)/final.hash,$(BANK)/eco_wire.hash flow/final.tcl flow/gds.sh))
$(eval $(call stamp,$(BANK)/views.hash,$(BANK)/final.hash flow/tmu_bank/abstract.tcl))
$(eval $(call stamp,$(BANK)/clock_views.hash,$(BANK)/global_route.hash flow/tmu_bank/abstract.tcl))
CLOCK_VIEWS := $(BANK)/clock/tmu_bank.lef $(foreach corner,SS TT FF,$(BANK)/clock/tmu_bank_$(corner).lib) \
  $(BANK)/clock/tmu_bank_SS_clock.rpt

# views of the bank with its tree built, from the global route, so that the top's tree can start
# while the bank is in detailed routing
$(BANK)/clock/tmu_bank.lef $(BANK)/clock/tmu_bank_SS.lib $(BANK)/clock/tmu_bank_SS_clock.rpt &: $(BANK)/clock_views.hash | $(BANK)/global_route.odb
	@mkdir -p $(BANK)/clock
	ABSTRACT_STAGE=global_route CORNER=SS $(OPENROAD) flow/tmu_bank/abstract.tcl 2>&1 | tee $(BANK)/clock/abstract_SS.log

$(BANK)/clock/tmu_bank_TT.lib $(BANK)/clock/tmu_bank_FF.lib: $(BANK)/clock/tmu_bank_%.lib: $(BANK)/clock_views.hash | $(BANK)/global_route.odb
	@mkdir -p $(BANK)/clock
	ABSTRACT_STAGE=global_route CORNER=$* $(OPENROAD) flow/tmu_bank/abstract.tcl 2>&1 | tee $(BANK)/clock/abstract_$*.log

$(BANK)/cts.odb: $(BANK)/cts.hash | $(BANK)/stitched.odb
	CORNERS="SS FF" $(OPENROAD) flow/tmu_bank/cts.tcl 2>&1 | tee $(BANK)/cts.log

$(BANK)/global_route.odb: $(BANK)/global_route.hash | $(BANK)/cts.odb
	BLOCK=tmu_bank CORNERS="SS FF" $(OPENROAD) flow/global_route.tcl 2>&1 | tee $(BANK)/global_route.log

$(BANK)/routed.odb: $(BANK)/routed.hash | $(BANK)/global_route.odb
	BLOCK=tmu_bank $(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(BANK)/detail_route.log

$(BANK)/final.odb $(BANK)/final.v $(BANK)/final.spef $(BANK)/final.gds &: $(BANK)/final.hash | $(BANK)/eco_wire.odb
	BLOCK=tmu_bank FINAL_STAGE=eco_wire $(OPENROAD) flow/final.tcl 2>&1 | tee $(BANK)/final.log
	flow/gds.sh tmu_bank $(KIT)/lef/fakeram_256x128.lef $(KIT)/lef/fakeram7_256x34.lef 2>&1 | tee $(BANK)/gds.log

# eco on the routed bank, repaired on the parasitics extracted from it in a session of their own
eco-bank: $(BANK)/eco.odb

$(BANK)/eco.odb: $(BANK)/eco.hash | $(BANK)/routed.odb
	BLOCK=tmu_bank $(OPENROAD) flow/extract.tcl 2>&1 | tee $(BANK)/extract.log
	CORNERS="SS FF" OPENROAD="$(OPENROAD)" flow/eco.sh tmu_bank

# repeaters along the long wires that the bank's eco left over their slew limit, as at the top: the
# bank of clock_structure_route kept 13 pins over 320 ps (0.454 ns at SS) on two nets of placement
# repeaters
$(BANK)/eco_wire.odb: $(BANK)/eco_wire.hash | $(BANK)/eco.odb
	EXTRACT_STAGE=eco BLOCK=tmu_bank $(OPENROAD) flow/extract.tcl 2>&1 | tee $(BANK)/extract_eco.log
	BLOCK=tmu_bank CORNERS="SS FF" $(OPENROAD) flow/eco_wire.tcl 2>&1 | tee $(BANK)/eco_wire.log

$(BANK)/tmu_bank.lef $(BANK)/tmu_bank_SS.lib $(BANK)/tmu_bank_SS_clock.rpt &: $(BANK)/views.hash | $(BANK)/final.odb
	CORNER=SS $(OPENROAD) flow/tmu_bank/abstract.tcl 2>&1 | tee $(BANK)/abstract_SS.log

$(BANK)/tmu_bank_TT.lib $(BANK)/tmu_bank_FF.lib: $(BANK)/tmu_bank_%.lib: $(BANK)/views.hash | $(BANK)/final.odb
	CORNER=$* $(OPENROAD) flow/tmu_bank/abstract.tcl 2>&1 | tee $(BANK)/abstract_$*.log

# shift-mode timing views of the bank, a corner a session, for the hand-off only
$(eval $(call stamp,$(BANK)/shift_views.hash,$(BANK)/final.hash flow/tmu_bank/abstract.tcl constraints/tmu_bank.shift.sdc \
  constraints/tmu_bank.scan.sdc))
BANK_SHIFT_VIEWS := $(foreach corner,SS TT FF,$(BANK)/tmu_bank_shift_$(corner).lib)
views-bank-shift: $(BANK_SHIFT_VIEWS)

$(BANK_SHIFT_VIEWS): $(BANK)/tmu_bank_shift_%.lib: $(BANK)/shift_views.hash | $(BANK)/final.odb
	BANK_SDC=constraints/tmu_bank.shift.sdc MODE=shift CORNER=$* $(OPENROAD) flow/tmu_bank/abstract.tcl 2>&1 \
	  | tee $(BANK)/abstract_shift_$*.log

# top
$(eval $(call stamp,$(TOP)/synth.hash,$(RTL) $(SYNTH_LIB) flow/tmu_top/synth.tcl $(EARLY)/tmu_bank_SS.lib))
# the top is placed on the bank's early views, clocked and routed on its views from its global route,
# so that it need not wait for the bank's detailed route, and repaired in its eco stage, finished and
# signed off on the final ones: a top balanced on the global-route views missed hold on the final
# views by up to 27 ps, which the eco's hold repair is left to take up
BANK_VIEWS := $(BANK)/tmu_bank.lef $(foreach corner,SS TT FF,$(BANK)/tmu_bank_$(corner).lib)
EARLY_VIEWS := $(EARLY)/tmu_bank.lef $(foreach corner,SS TT FF,$(EARLY)/tmu_bank_$(corner).lib)

$(eval $(call stamp,$(TOP)/floorplan.hash,$(TOP)/synth.hash $(FLOW_LIB) $(TOP_SDC) $(EARLY_VIEWS) \
  flow/tmu_top/setup.tcl flow/tmu_top/floorplan.tcl flow/tmu_top/pins.tcl flow/tmu_top/pdn.tcl))
$(eval $(call stamp,$(TOP)/scan.hash,$(TOP)/floorplan.hash flow/scan_swap.tcl))
$(eval $(call stamp,$(TOP)/placed.hash,$(TOP)/scan.hash flow/tmu_top/place.tcl flow/tmu_top/pins.tcl))

$(TOP)/synth.v: $(TOP)/synth.hash | $(LIBS) $(EARLY)/tmu_bank_SS.lib $(EARLY)/tmu_bank.lef
	RTL_FILES="$(TOP_SYNTH_RTL)" $(YOSYS) flow/tmu_top/synth.tcl -l $(TOP)/synth.log

$(TOP)/floorplan.odb: $(TOP)/floorplan.hash | $(TOP)/synth.v
	BANK_VIEWS=$(EARLY) $(OPENROAD) flow/tmu_top/floorplan.tcl 2>&1 | tee $(TOP)/floorplan.log

$(TOP)/scan.odb: $(TOP)/scan.hash | $(TOP)/floorplan.odb
	BANK_VIEWS=$(EARLY) BLOCK=tmu_top $(OPENROAD) flow/scan_swap.tcl 2>&1 | tee $(TOP)/scan.log

$(TOP)/placed.odb: $(TOP)/placed.hash | $(TOP)/scan.odb
	BANK_VIEWS=$(EARLY) $(OPENROAD) flow/tmu_top/place.tcl 2>&1 | tee $(TOP)/place.log

$(eval $(call stamp,$(TOP)/cts.hash,$(TOP)/stitched.hash $(CLOCK_VIEWS) flow/lib/clock.tcl flow/tmu_top/cts.tcl \
  flow/tmu_top/clock_trunk.tcl flow/tmu_top/route.tcl))
$(eval $(call stamp,$(TOP)/global_route.hash,$(TOP)/cts.hash flow/global_route.tcl flow/tmu_top/route.tcl))
$(eval $(call stamp,$(TOP)/routed.hash,$(TOP)/global_route.hash flow/detail_route.tcl))
$(eval $(call stamp,$(TOP)/eco.hash,$(TOP)/routed.hash $(BANK_VIEWS) flow/extract.tcl flow/lib/clock.tcl flow/lib/eco.tcl flow/lib/eco_route.tcl flow/eco.tcl flow/eco.sh \
  flow/eco_shift.tcl flow/tmu_top/eco_settings.tcl constraints/tmu_top.shift.sdc))
$(eval $(call stamp,$(TOP)/eco_wire.hash,$(TOP)/eco.hash flow/extract.tcl flow/eco_wire.tcl flow/lib/eco_route.tcl))
$(eval $(call stamp,$(TOP)/eco_fix.hash,$(TOP)/eco_wire.hash flow/extract.tcl flow/tmu_top/eco_fix.tcl flow/lib/eco_route.tcl \
  flow/lib/clock.tcl flow/tmu_top/clock_trunk.tcl flow/tmu_top/eco_settings.tcl constraints/tmu_top.shift.sdc))
$(eval $(call stamp,$(TOP)/final.hash,$(TOP)/eco_fix.hash flow/final.tcl flow/gds.sh $(BANK)/final.hash $(BANK_VIEWS)))

$(TOP)/cts.odb: $(TOP)/cts.hash | $(TOP)/stitched.odb $(CLOCK_VIEWS)
	BANK_VIEWS=$(BANK)/clock CORNERS="SS FF" $(OPENROAD) flow/tmu_top/cts.tcl 2>&1 | tee $(TOP)/cts.log

$(TOP)/global_route.odb: $(TOP)/global_route.hash | $(TOP)/cts.odb
	BANK_VIEWS=$(BANK)/clock BLOCK=tmu_top CORNERS="SS FF" $(OPENROAD) flow/global_route.tcl 2>&1 | tee $(TOP)/global_route.log

$(TOP)/routed.odb: $(TOP)/routed.hash | $(TOP)/global_route.odb
	BANK_VIEWS=$(BANK)/clock BLOCK=tmu_top $(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(TOP)/detail_route.log

# eco on the routed top, repaired on the parasitics extracted from it in a session of their own
eco-top: $(TOP)/eco_wire.odb

$(TOP)/eco.odb: $(TOP)/eco.hash | $(TOP)/routed.odb $(BANK_VIEWS)
	BLOCK=tmu_top $(OPENROAD) flow/extract.tcl 2>&1 | tee $(TOP)/extract.log
	ECO_SHIFT_SDC=constraints/tmu_top.shift.sdc CORNERS="SS FF" OPENROAD="$(OPENROAD)" flow/eco.sh tmu_top

# repeaters along the long wires that the eco's last route left over their slew limit, on the parasitics
# extracted from the eco's result (flow/eco_wire.tcl)
$(TOP)/eco_wire.odb: $(TOP)/eco_wire.hash | $(TOP)/eco.odb
	EXTRACT_STAGE=eco BLOCK=tmu_top $(OPENROAD) flow/extract.tcl 2>&1 | tee $(TOP)/extract_eco.log
	BLOCK=tmu_top CORNERS="SS FF" $(OPENROAD) flow/eco_wire.tcl 2>&1 | tee $(TOP)/eco_wire.log

# the last misses of the eco's result in clock slew, shift-mode hold, port skew and setup, mended on
# its routed database (flow/tmu_top/eco_fix.tcl), a session a mode; the top is finished from it
eco-fix-top: $(TOP)/eco_fix.odb

$(TOP)/eco_fix.odb: $(TOP)/eco_fix.hash | $(TOP)/eco_wire.odb
	EXTRACT_STAGE=eco_wire BLOCK=tmu_top $(OPENROAD) flow/extract.tcl 2>&1 | tee $(TOP)/extract_eco_wire.log
	MODE=clock CORNERS=TT $(OPENROAD) flow/tmu_top/eco_fix.tcl 2>&1 | tee $(TOP)/eco_fix_clock.log
	TOP_SDC=constraints/tmu_top.shift.sdc MODE=shift CORNERS="SS FF" $(OPENROAD) flow/tmu_top/eco_fix.tcl 2>&1 \
	  | tee $(TOP)/eco_fix_shift.log
	MODE=func CORNERS="SS FF" $(OPENROAD) flow/tmu_top/eco_fix.tcl 2>&1 | tee $(TOP)/eco_fix.log

$(TOP)/final.odb $(TOP)/final.v $(TOP)/final.spef $(TOP)/final.gds &: $(TOP)/final.hash | $(TOP)/eco_fix.odb $(BANK)/final.gds
	BLOCK=tmu_top FINAL_STAGE=eco_fix $(OPENROAD) flow/final.tcl 2>&1 | tee $(TOP)/final.log
	flow/gds.sh tmu_top $(foreach macro,fakeram_256x128 fakeregfile_64x64 fakeregfile_32x46,$(KIT)/lef/$(macro).lef) \
	  $(BANK)/tmu_bank.lef $(BANK)/final.gds 2>&1 | tee $(TOP)/gds.log

$(eval $(call stamp,$(TOP)/views.hash,$(TOP)/final.hash constraints/tmu_top.shift.sdc flow/tmu_top/views.tcl))
TOP_VIEWS := $(TOP)/views/tmu_top.lef $(foreach corner,SS TT FF,$(TOP)/views/tmu_top_$(corner).lib) \
  $(TOP)/views/tmu_top.func.sdc $(TOP)/views/tmu_top.shift.sdc \
  $(foreach corner,SS TT FF,$(TOP)/views/tmu_top_shift_$(corner).lib)
# declared after TOP_VIEWS is set: a prerequisite list is expanded when its rule is read
views-top: $(TOP_VIEWS)

$(TOP)/views/tmu_top.lef $(TOP)/views/tmu_top_SS.lib $(TOP)/views/tmu_top.func.sdc &: $(TOP)/views.hash | $(TOP)/final.odb
	CORNER=SS $(OPENROAD) flow/tmu_top/views.tcl 2>&1 | tee $(TOP)/views_SS.log

$(TOP)/views/tmu_top_TT.lib $(TOP)/views/tmu_top_FF.lib: $(TOP)/views/tmu_top_%.lib: $(TOP)/views.hash | $(TOP)/final.odb
	CORNER=$* $(OPENROAD) flow/tmu_top/views.tcl 2>&1 | tee $(TOP)/views_$*.log

$(TOP)/views/tmu_top.shift.sdc $(TOP)/views/tmu_top_shift_SS.lib &: $(TOP)/views.hash | $(TOP)/final.odb
	TOP_SDC=constraints/tmu_top.shift.sdc MODE=shift CORNER=SS $(OPENROAD) flow/tmu_top/views.tcl 2>&1 | tee $(TOP)/views_shift.log

$(TOP)/views/tmu_top_shift_TT.lib $(TOP)/views/tmu_top_shift_FF.lib: $(TOP)/views/tmu_top_shift_%.lib: $(TOP)/views.hash | $(TOP)/final.odb
	TOP_SDC=constraints/tmu_top.shift.sdc MODE=shift CORNER=$* $(OPENROAD) flow/tmu_top/views.tcl 2>&1 | tee $(TOP)/views_shift_$*.log

# layout pictures
%/placed.png: %/placed.odb flow/lib/image.tcl
	BLOCK=$(notdir $*) QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(CURDIR)/build/flow \
	  openroad -exit -no_init flow/lib/image.tcl > $*/image.log 2>&1
	convert $@ -resize 600x -colors 48 PNG8:$@

%/final.png: %/final.odb flow/lib/image.tcl
	BLOCK=$(notdir $*) STAGE=final QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(CURDIR)/build/flow \
	  openroad -exit -no_init flow/lib/image.tcl > $*/image_final.log 2>&1
	convert $@ -resize 600x -colors 48 PNG8:$@

# congestion map: the global route's congestion report drawn over the die and its macros
%/congestion.png: %/global_route.odb flow/lib/congestion_image.tcl
	BLOCK=$(notdir $*) openroad -exit -no_init flow/lib/congestion_image.tcl > $*/congestion_image.log 2>&1
	convert mvg:$*/congestion.mvg -resize 600x PNG8:$@

images-congestion: $(TOP)/congestion.png

# checks
SIGNOFF_CORES ?= 6

test:
	signoff run signoff/tmu_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES)
	signoff run signoff/tmu_bank.toml --only lock,design,bench,coverage -j $(SIGNOFF_CORES)

model:
	$(MAKE) -C model/murphi all
	python3 model/throughput.py

EARLY_TOP ?= $(TOP)/synth.v

early: $(BANK)/placed.odb $(EARLY_TOP) abstract-bank
	signoff run signoff/tmu_bank.toml --early $(BANK)/placed.odb
	signoff run signoff/tmu_top.toml --early $(EARLY_TOP) -D bank_views=$(EARLY)

check-floorplan: $(BANK)/placed.odb
	BLOCK=tmu_bank DB=$(BANK)/placed.odb $(OPENROAD) scripts/check_floorplan.tcl
	scripts/check_floorplan_fault.sh tmu_bank $(BANK)/placed.odb

check-floorplan-top: $(TOP)/placed.odb $(BANK)/placed.odb
	BLOCK=tmu_top DB=$(TOP)/placed.odb BANK_DB=$(BANK)/placed.odb $(OPENROAD) scripts/check_floorplan.tcl

ci: test place-bank early check-floorplan

# scan chains
scan-stitch-bank: $(BANK)/stitched.odb
scan-stitch-top: $(TOP)/stitched.odb

$(eval $(call stamp,$(BANK)/stitched.hash,$(BANK)/placed.hash flow/scan_stitch.tcl flow/tmu_bank/scan.tcl))
$(eval $(call stamp,$(TOP)/stitched.hash,$(TOP)/placed.hash $(BANK)/stitched.hash flow/scan_stitch.tcl flow/tmu_top/scan.tcl))

$(BANK)/stitched.odb: $(BANK)/stitched.hash | $(BANK)/placed.odb
	BLOCK=tmu_bank $(OPENROAD) flow/scan_stitch.tcl 2>&1 | tee $(BANK)/stitch.log

$(TOP)/stitched.odb: $(TOP)/stitched.hash | $(TOP)/placed.odb $(BANK)/stitched.odb
	BANK_VIEWS=$(EARLY) BLOCK=tmu_top $(OPENROAD) flow/scan_stitch.tcl 2>&1 | tee $(TOP)/stitch.log

scan-sim: $(BANK)/stitched.odb $(TOP)/stitched.odb
	bash scripts/scan_shift_sim/run.sh tmu_bank
	bash scripts/scan_shift_sim/run.sh tmu_top

scan-sim-final: $(BANK)/final.odb $(TOP)/final.odb
	BANK_DB=$(BANK)/final.odb TOP_DB=$(TOP)/final.odb WORK=build/scan/final/tmu_bank bash scripts/scan_shift_sim/run.sh tmu_bank
	BANK_DB=$(BANK)/final.odb TOP_DB=$(TOP)/final.odb WORK=build/scan/final/tmu_top bash scripts/scan_shift_sim/run.sh tmu_top

scan-sim-fault: $(BANK)/stitched.odb $(TOP)/stitched.odb
	bash scripts/scan_shift_sim/fault.sh tmu_bank
	bash scripts/scan_shift_sim/fault.sh tmu_top

include flow/reset_xcheck.mk
include flow/checks.mk
include flow/handoff.mk

# every level from a clean checkout to GDS, the sign-off command at each level, then the own checks;
# every step runs, and the target fails if any did
SIGNOFF_STEPS := signoff-bank signoff-top scan-sim-final reset-xcheck check-own

signoff: final views-bank
	@failed=""; for step in $(SIGNOFF_STEPS); do $(MAKE) -k --no-print-directory $$step || failed="$$failed $$step"; done; \
	  if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; echo "make signoff: every step passed"

signoff-bank: $(BANK)/final.odb $(BANK)/final.gds
	signoff run signoff/tmu_bank.toml -j $(SIGNOFF_CORES)

signoff-top: $(TOP)/final.odb $(TOP)/final.gds
	signoff run signoff/tmu_top.toml -j $(SIGNOFF_CORES)

clean-flow:
	rm -rf $(BANK) $(TOP) $(LIB_DIR)

# the own clock target check on the bank's global route and the top's tree, with estimated
# parasitics, before the rest of the flow follows the tree
TRIAL := build/clock_trial

clock-trial: $(BANK)/global_route.odb $(TOP)/cts.odb | $(LIBS)
	BLOCK=tmu_bank STAGE=global_route TRIAL_DIR=$(TRIAL) $(OPENROAD) flow/clock_trial.tcl > $(BANK)/clock_trial.log 2>&1
	BANK_VIEWS=$(BANK)/clock BLOCK=tmu_top STAGE=cts TRIAL_DIR=$(TRIAL) $(OPENROAD) flow/clock_trial.tcl > $(TOP)/clock_trial.log 2>&1
	CHECK_INPUTS=$(TRIAL) CHECK_CONSTRAINTS=constraints CHECK_CORNERS="SS TT FF" CHECK_MODES="func shift" scripts/clock_targets
