# Simulator commands of the project's own checks

# Run a testbench in four states with the kit's models untimed, and exit non-zero on a failed check
# $(1) file list, $(2) top, $(3) parameters as NAME=VALUE, $(4) plusargs
sim_run = $(SIM) sim -f $(1) --top $(2) $(foreach parameter,$(3),-G $(parameter)) -nospecify --seed $(SIM_SEED) \
	--threads 1 --build-threads $(CHECK_THREADS) $(4)

# Run a testbench on a routed netlist timed from an SDF file, with every timing-check violation in a report
# Notifiers rest, so that a violation is reported and never makes a flop unknown. Negative limits act as the libraries
# give them. The run ends after 4 ms, in 1 ps ticks.
# $(1) file list, $(2) include folder, $(3) top, $(4) SDF file, $(5) violation report
timed_sim = $(SIM) sim -f $(1) +incdir+$(2) --top $(3) -sdf $(3).dut=$(4) +neg_tchk +no_notifier \
	-tchk_report $(5) --seed $(SIM_SEED) --threads $(TIMED_THREADS) --build-threads $(TIMED_THREADS) -timeout 4000000000

# Check the annotation of an SDF file in a simulation log and list the violations of the report in picoseconds
# $(1) SDF file, $(2) log, $(3) violation report, $(4) top, $(5) list
timed_violations = tclsh tools/timed_report.tcl $(1) $(2) $(3) $(4).dut $(5)
