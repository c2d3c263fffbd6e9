# ----------------------------------------------------------------------
# sim.mk
# Simulator commands of the project's own checks
# ----------------------------------------------------------------------

# The checks fill in {files}, an option file of sources and include
# folders, and {top}, the bench module. Timing checks and specify paths
# are off, because the netlists are simulated without delays.
FOUR_STATE_SIM = poppy sim --threads 4 --build-threads 4 -nospecify --timescale 1ns/1ps -f {files} --top {top}
export FOUR_STATE_SIM

# RTL bench runs that are too long for the sign-off bench, with {seed}
# for the bench's random stalls
RTL_BENCH_SIM = poppy sim --threads 4 --build-threads 4 -f {files} --top {top} --seed {seed}
export RTL_BENCH_SIM
