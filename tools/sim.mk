# ----------------------------------------------------------------------
# sim.mk
# Simulator commands of the project's own checks
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Netlists from unknown values
# ----------------------------------------------------------------------

# The checks fill in {files}, an option file of sources and include
# folders, and {top}, the bench module. Timing checks and specify paths
# are off, because the netlists are simulated without delays.
FOUR_STATE_SIM = poppy sim --threads 4 --build-threads 4 -nospecify --timescale 1ns/1ps -f {files} --top {top}
export FOUR_STATE_SIM

# ----------------------------------------------------------------------
# Long RTL bench runs
# ----------------------------------------------------------------------

# Runs too long for the sign-off bench, with {seed} for the bench's
# random stalls
RTL_BENCH_SIM = poppy sim --threads 4 --build-threads 4 -f {files} --top {top} --seed {seed}
export RTL_BENCH_SIM

# ----------------------------------------------------------------------
# RTL bench from random starts
# ----------------------------------------------------------------------

# The build writes one program of the bench {top} into {folder}, and each
# start runs it with every register drawn at random from {seed}.
RANDOM_START_BUILD = poppy verilate --binary --timing --assert -j 4 --timescale 1ns/1ps --top-module {top} -Mdir {folder} -f {files}
RANDOM_START_RUN   = {folder}/V{top} +verilator+rand+reset+2 +verilator+seed+{seed}
export RANDOM_START_BUILD RANDOM_START_RUN

# ----------------------------------------------------------------------
# Port comparison against a reference release
# ----------------------------------------------------------------------

# One thread a run, since the check runs four of them side by side
PORT_COMPARE_SIM = poppy sim --threads 1 --build-threads 1 -f {files} --top {top} --seed {seed}
export PORT_COMPARE_SIM

# ----------------------------------------------------------------------
# Update engine unit tests
# ----------------------------------------------------------------------

# Each bench builds and runs at once in four states, reading its vectors
# from {vectors}. {files} holds the sources and any bench parameters,
# written with UNIT_PARAMETER.
UNIT_SIM       = poppy sim --threads 1 --build-threads 4 --timescale 1ns/1ps -f {files} --top {top} --seed {seed} +vectors={vectors}
UNIT_PARAMETER = -G{name}={value}
UNIT_DEFINE    = +define+{name}
export UNIT_SIM UNIT_PARAMETER UNIT_DEFINE

# ----------------------------------------------------------------------
# Engine clock gate lockstep
# ----------------------------------------------------------------------

# The gated engine and its ungated reference in one run of the bench
# {top}. One thread a run, since the check runs four of them side by side.
ENGINE_LOCKSTEP_SIM = poppy sim --threads 1 --build-threads 1 --timescale 1ns/1ps -f {files} --top {top} --seed {seed}
export ENGINE_LOCKSTEP_SIM

# ----------------------------------------------------------------------
# RTL bench without assertions
# ----------------------------------------------------------------------

# A fault run whose failure must come from the bench's checks at the
# ports, with the RTL's assertions left out
RTL_BENCH_SIM_NO_ASSERT = $(RTL_BENCH_SIM) --no-assert
export RTL_BENCH_SIM_NO_ASSERT
