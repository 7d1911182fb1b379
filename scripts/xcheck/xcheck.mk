# four-state simulation of the control outputs after reset
# XCHECK_BREAK=1 runs it on a copy without the reset of pslverr, which must fail

.PHONY: xcheck

xcheck:
	python3 scripts/xcheck/run_xcheck.py$(if $(filter 1,$(XCHECK_BREAK)), --break)
