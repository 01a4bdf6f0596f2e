SIMULATION_THREADS ?= 2
SIMULATION_TIMEOUT ?= 300

# simulate FILE_LIST TOP LOG [OPTIONS]: a four-state run that starts every register and memory at x.
# The run fails on a nonzero exit, which the simulator gives on $error, $fatal or a failed assertion.
simulate = timeout $(SIMULATION_TIMEOUT) $(SIMULATOR) sim -f $1 --top $2 $4 \
    --threads $(SIMULATION_THREADS) --build-threads $(SIMULATION_THREADS) > $3 2>&1

# The SRAM model is read in its functional form. Its timing form checks 1 ns of setup and hold
# at the clock, which a netlist without delays can't meet.
SIMULATION_RTL_OPTIONS := -DFUNCTIONAL

# Netlists run on the kit's cell models with their specify blocks off, since every delay and
# check in them is zero.
SIMULATION_NETLIST_OPTIONS := -DFUNCTIONAL -nospecify
