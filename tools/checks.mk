# command lines of the simulator (Poppy) and the timer (laypnr) for the project's
# own checks in scripts/checks.mk, which names neither

CHECK_SIMULATOR ?= $(or $(POPPY),poppy)
CHECK_TIMER ?= $(or $(OPENROAD_EXE),laypnr)
CHECK_THREADS ?= 4

# four-state simulation; arguments: top module, seed, file list, plusargs
simulate = $(CHECK_SIMULATOR) sim --threads $(CHECK_THREADS) --top $(1) --seed $(2) -f $(3) $(4)

# one timing session that runs a Tcl script of OpenROAD commands; argument: script
timing_session = $(CHECK_TIMER) -no_init -no_splash -threads $(CHECK_THREADS) -exit $(1)
