.PHONY: reset-xcheck reset-xcheck-fault reset-short

# four-state reset simulation of tmu_top in Icarus
reset-xcheck:
	bash scripts/reset_xcheck/run.sh

reset-xcheck-fault:
	bash scripts/reset_xcheck/fault.sh

# the main bench's one-cycle core reset run, which fails on the present RTL
reset-short:
	bash scripts/reset_short/run.sh
