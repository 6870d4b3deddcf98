# Simulator commands of the project's own checks

# Run a testbench in four states with the kit's models untimed, and exit non-zero on a failed check
# $(1) file list, $(2) top, $(3) parameters as NAME=VALUE, $(4) plusargs
sim_run = $(SIM) sim -f $(1) --top $(2) $(foreach parameter,$(3),-G $(parameter)) -nospecify --seed $(SIM_SEED) \
	--threads 1 --build-threads $(CHECK_THREADS) $(4)
