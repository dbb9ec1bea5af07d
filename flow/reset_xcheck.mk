.PHONY: reset-xcheck reset-xcheck-fault

# four-state reset simulation of tmu_top in Icarus
reset-xcheck:
	bash scripts/reset_xcheck/run.sh

reset-xcheck-fault:
	bash scripts/reset_xcheck/fault.sh
