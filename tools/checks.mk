# four-state simulation for the project's own checks: $(1) file list, $(2) top module
four_state_sim = $(SIM_TOOL) sim -f $(1) --top $(2) --seed 1 --threads 2 --build-threads 2
