# THREADS
THREADS ?= 4

# SYNTHESIS (gatesyn)
SYNTH := gatesyn
SYNTH_EFFORT ?= high
export SYNTH_EFFORT
SYNTH_RUN = $(SYNTH) tools/synth.tcl
SYNTH_VERSION = $(SYNTH) --version

# PLACE AND ROUTE (laypnr, OpenROAD commands)
PNR := laypnr
PNR_RUN = $(PNR) -threads $(THREADS) -no_splash -exit -log
PNR_VERSION = $(PNR) -version

# Lines of a layout log that fail CI: an SDC object that matches nothing, an exception that does nothing, and an
# unconstrained endpoint that check_setup reports. check_setup itself only warns, so this search is the verdict.
PNR_LOG_FAILURES := -E 'STA-03(49|5[0-9]|6[0-9]|7[0-3])|STA-047[0-9]|unconstrained endpoints'
PNR_CHECK_LOG = ! grep -n $(PNR_LOG_FAILURES)

# PICTURES (OpenROAD, which can draw)
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

# PLAIN TIMER (OpenSTA, which reads the hand-off views as an integrator would)
STA_RUN = sta -no_splash -exit

# SIMULATION (Poppy)
SIM := poppy
SIM_RUN = $(SIM) sim

# EQUIVALENCE (eqcheck, with a reference written by gatesyn)
EQUIV := eqcheck
EQUIV_RUN = bash tools/eqcheck.sh

# SIGN-OFF
SIGNOFF := signoff

# TOOL CHECK
# Every tool that the flow and the checks call must be on the path.
REQUIRED_TOOLS := $(SIGNOFF) $(SYNTH) $(PNR) $(EQUIV) $(SIM) openroad sta verilator python3
.PHONY: check-tools
check-tools:
	@for tool in $(REQUIRED_TOOLS); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# PROJECT CHECKS
# The project's benches run in Poppy; those with clock gates take the project's model of the clock gate cell, which
# the kit's Verilog models (RVT only) do not hold.
CLOCK_GATE_MODEL = tests/models/ICGx8DC_ASAP7_75t_SL.v
LANE_SIM_RUN = $(SIM) sim --seed 1 --threads $(THREADS) --build-threads $(THREADS) --top lane_latency_tb
TIMESTAMP_SIM_RUN = $(SIM) sim --seed 1 --threads $(THREADS) --build-threads $(THREADS) -nospecify -v $(CLOCK_GATE_MODEL) --top timestamp_latency_tb
# $(call TIMESTAMP_NETLIST_SIM_RUN,DIR) reads the netlist's probe list from DIR
TIMESTAMP_NETLIST_SIM_RUN = $(SIM) sim --seed 1 --threads $(THREADS) --build-threads $(THREADS) -DNETLIST -I$(1) --top timestamp_latency_tb
# $(call CORE_RESET_NETLIST_SIM_RUN,DIR) reads the netlist's probe list from DIR
CORE_RESET_NETLIST_SIM_RUN = $(SIM) sim --seed 1 --threads $(THREADS) --build-threads $(THREADS) -DNETLIST -I$(1) --top core_reset_pulse_tb
RESET_SIM_RUN = $(SIM) sim --seed 1 -nospecify -v $(CLOCK_GATE_MODEL) --top reset_x_tb
SCAN_SIM_RUN = $(SIM) sim --seed 1 --threads $(THREADS) --top scan_shift_tb
UNIT_SIM_RUN = $(SIM) sim --seed 1 --threads $(THREADS) --build-threads $(THREADS)
