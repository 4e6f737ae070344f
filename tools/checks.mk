# Tool command lines of the own sign-off checks: layout scripts in laypnr, simulations in poppy

# $(1) script, $(2) log
define run_check_layout
laypnr -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1
endef

# Four-state simulation with the kit's or the Liberty's cell models, timing checks off.
# $(1) top, $(2) sources and defines, $(3) log
define run_check_simulation
poppy sim -DFUNCTIONAL -nospecify --threads $(THREADS) --top $(1) --seed 1 $(2) > $(3) 2>&1
endef

# Defines pass as +define+NAME=VALUE.
check_define = +define+$(1)

# Testbench on netlists, with every instance of one module started from random two-state
# values drawn from the given seed.
# $(1) top, $(2) sources and plusargs, $(3) module, $(4) seed, $(5) log
define run_check_netlist_bench
poppy sim -DFUNCTIONAL -nospecify --threads $(THREADS) --build-threads $(THREADS) --top $(1) --seed 1 --two-state=random:$(4) --two-state-module $(3) $(2) > $(5) 2>&1
endef
