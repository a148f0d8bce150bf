# Simulator command lines of the project's own checks, included by tests/checks.mk

# Four-state run of a file list with the simulator's exit status kept:
# $(call four_state_run,FILE_LIST,TOP,LOG,SECONDS)
four_state_run = timeout $(4) poppy sim -f $(1) --top $(2) --seed 1 --threads $(CHECK_THREADS) \
	--build-threads $(CHECK_THREADS) > $(3) 2>&1
