.PHONY: doc-hold-table check-flat-timing check-hold-table check-clocks check-slvt check-utilization check-own check-own-fault

CHECK_FINAL := $(foreach block,tmu_bank tmu_top,$(addprefix build/$(block)/,final.odb final.v final.spef))

# the checks read the final files under build/ and every corner and mode, whatever the caller's environment says
CHECK_RUN := CHECK_INPUTS=build CHECK_CONSTRAINTS=constraints CHECK_CORNERS="SS TT FF" CHECK_MODES="func shift"

check-flat-timing: $(CHECK_FINAL) | $(LIBS)
	$(CHECK_RUN) scripts/flat_timing

check-hold-table: $(CHECK_FINAL) | $(LIBS)
	$(CHECK_RUN) scripts/hold_table

check-clocks: $(CHECK_FINAL) | $(LIBS)
	$(CHECK_RUN) scripts/clock_targets

check-slvt: $(CHECK_FINAL)
	$(CHECK_RUN) scripts/slvt_share

check-utilization: $(CHECK_FINAL)
	$(CHECK_RUN) scripts/flat_utilization

# make -k check-own runs every check when one fails, as make signoff does
check-own: check-flat-timing check-hold-table check-clocks check-slvt check-utilization

check-own-fault: $(CHECK_FINAL) | $(LIBS)
	$(CHECK_RUN) scripts/own_checks_fault.sh

# the hold table of the final files as a generated file in doc/, naming the commit and the run it
# comes from; the check's verdict line is kept, pass or fail, and the target fails only when the
# check could not write its table
doc-hold-table: $(CHECK_FINAL) | $(LIBS)
	@test -n "$(RUN)" || { echo "doc-hold-table: name the run that built the final files, RUN=..."; exit 1; }
	$(CHECK_RUN) scripts/hold_table > build/checks/hold_table.out 2>&1 || true
	@grep -q '^level ' build/checks/hold_table.out || { cat build/checks/hold_table.out; echo "doc-hold-table: no table written"; exit 1; }
	@{ echo "Generated file: written by 'make doc-hold-table RUN=$(RUN)', which runs scripts/hold_table"; \
	  echo "on the final files of both levels built at commit $$(git rev-parse --short HEAD) (run $(RUN), $$(date -u +%Y-%m-%d))."; \
	  echo "Do not edit; run the target again."; echo; \
	  cat build/checks/hold_table.out; } > doc/hold_table.txt
	@tail -1 doc/hold_table.txt
