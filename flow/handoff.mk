.PHONY: handoff handoff-gather

# the tree the files are gathered from, and the folder they are gathered into, a level each
HANDOFF_FROM ?= build
HANDOFF ?= $(HANDOFF_FROM)/handoff

# name in the hand-off = file in the tree
# the kit's extraction rules hold one process corner, so each corner's SPEF is the one extraction,
# as in sign-off, where the three corners read the same parasitics
handoff_level = $(1)/$(1).odb=$(1)/final.odb $(1)/$(1).gds=$(1)/final.gds $(1)/$(1).v=$(1)/final.v \
  $(foreach corner,SS TT FF,$(1)/$(1)_$(corner).spef=$(1)/final.spef)
HANDOFF_FILES := $(call handoff_level,tmu_bank) \
  tmu_bank/tmu_bank.lef=tmu_bank/tmu_bank.lef \
  $(foreach corner,SS TT FF,tmu_bank/tmu_bank_$(corner).lib=tmu_bank/tmu_bank_$(corner).lib) \
  $(foreach corner,SS TT FF,tmu_bank/tmu_bank_shift_$(corner).lib=tmu_bank/tmu_bank_shift_$(corner).lib) \
  $(foreach mode,func shift,tmu_bank/tmu_bank.$(mode).sdc=tmu_bank/tmu_bank.$(mode).sdc) \
  $(call handoff_level,tmu_top) \
  tmu_top/tmu_top.lef=tmu_top/views/tmu_top.lef \
  $(foreach corner,SS TT FF,tmu_top/tmu_top_$(corner).lib=tmu_top/views/tmu_top_$(corner).lib) \
  $(foreach corner,SS TT FF,tmu_top/tmu_top_shift_$(corner).lib=tmu_top/views/tmu_top_shift_$(corner).lib) \
  $(foreach mode,func shift,tmu_top/tmu_top.$(mode).sdc=tmu_top/views/tmu_top.$(mode).sdc)
HANDOFF_SOURCES := $(foreach pair,$(HANDOFF_FILES),$(HANDOFF_FROM)/$(lastword $(subst =, ,$(pair))))

# every file is checked before any is linked, so a folder that is there is whole
handoff: $(HANDOFF_SOURCES)
	@$(MAKE) --no-print-directory handoff-gather

handoff-gather:
	@missing=0; \
	for pair in $(HANDOFF_FILES); do \
	  if [ ! -s $(HANDOFF_FROM)/$${pair#*=} ]; then echo "handoff: $(HANDOFF_FROM)/$${pair#*=} is missing or empty"; missing=$$((missing + 1)); fi; \
	done; \
	rm -rf $(HANDOFF); \
	if [ $$missing -gt 0 ]; then echo "handoff: $$missing of $(words $(HANDOFF_FILES)) files missing, nothing gathered"; exit 1; fi
	@for pair in $(HANDOFF_FILES); do \
	  mkdir -p $(HANDOFF)/$$(dirname $${pair%%=*}); \
	  ln -f $(HANDOFF_FROM)/$${pair#*=} $(HANDOFF)/$${pair%%=*} 2>/dev/null || cp $(HANDOFF_FROM)/$${pair#*=} $(HANDOFF)/$${pair%%=*}; \
	done
	cd $(HANDOFF) && sha256sum */* > SHA256SUMS
	@echo "handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF)"

# the bank's constraints as the timer resolves them on its final layout, so that they stand without
# the sign-off's sdc helpers; they keep the neighbour's driver that the bank is signed off with
$(BANK)/tmu_bank.func.sdc $(BANK)/tmu_bank.shift.sdc: $(BANK)/tmu_bank.%.sdc: $(BANK)/final.hash \
  constraints/tmu_bank.%.sdc constraints/tmu_bank.scan.sdc | $(BANK)/final.odb $(LIBS)
	BANK_SDC=constraints/tmu_bank.$*.sdc $(OPENROAD) <(printf '%s\n' 'source flow/tmu_bank/setup.tcl' \
	  'load_stage tmu_bank final' 'set ::clock_tree_built 1' 'read_sdc $$sdc_file' \
	  'read_spef build/tmu_bank/final.spef' 'write_sdc $@') 2>&1 | tee $(BANK)/sdc_$*.log
