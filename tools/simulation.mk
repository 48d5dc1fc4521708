# ==============================================================================
# simulation.mk : simulator command lines for runs judged by their caller
# ==============================================================================

POPPY ?= poppy

# Four states, kit cells without their specify blocks; the log and the exit
# status are left to the caller: $(call run_simulation_status,FILE_LIST,TOP,LOG,PLUSARGS)
define run_simulation_status
$(POPPY) sim -f $(1) --top $(2) -nospecify --threads 1 $(4) > $(3) 2>&1
endef

# A macro definition on the simulator's command line: $(call sim_define,NAME)
sim_define = +define+$(1)
