# Simulator for the project's own checks (scripts/checks.mk)

# $(SIM_RUN) TOP FILES: compiles and runs in four states, and exits 1 on $error.
# Cell models are read with their timing blocks off.
SIM_THREADS ?= 4
SIM_RUN = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -nospecify --seed 1 --top
