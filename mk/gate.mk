# ============================================================================
# gate.mk
# Smoke test of the synthesized netlist
# ============================================================================

# ----------------------------------------------------------------------------
# Firmware and SII images of the release checks
# ----------------------------------------------------------------------------
# The release checks build their own copy with the rules of fw.mk, so they
# never rebuild the images of the other targets.
$(eval $(call fw_image,$(REL_FW_DIR)))

$(REL_FW_DIR)/sii_eeprom.hex: $(FW_SII_SOURCE) scripts/sii_image.py
	@mkdir -p $(REL_FW_DIR)
	$(PYTHON) scripts/sii_image.py $(FW_SII_SOURCE) -o $@

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# The synthesis of flow.mk with two counters shortened, so that a gate-level
# run reaches traffic in microseconds. The power-on reset counts 64 cycles of
# clk25, as in the RTL testbench, instead of 10.5 ms, and a port opens 500
# core cycles after its link comes up instead of 100 us.
GATE_DIR     := $(REL_DIR)/gate
GATE_JSON    := $(GATE_DIR)/floe_esc.json
GATE_NETLIST := $(GATE_DIR)/floe_esc_gate.v
GATE_POR     := 64
GATE_UP      := 500

$(GATE_JSON): $(RTL_FILES) rtl/files.f $(SYNTH_SCRIPT) $(SYNTH_CELLS) $(REL_FW_DIR)/firmware.hex \
              $(REL_FW_DIR)/protect_end.txt
	@mkdir -p $(GATE_DIR)
	SYNTH_PARAMS='-G {FW_HEX="$(abspath $(REL_FW_DIR)/firmware.hex)"} -G FW_PROTECT_END='$$(cat $(REL_FW_DIR)/protect_end.txt)' -G POR_CYCLES=$(GATE_POR) -G UP_DELAY_CYCLES=$(GATE_UP)' \
	SYNTH_TOP=$(RTL_TOP) SYNTH_FILES="$(RTL_FILES)" SYNTH_CELLS=$(SYNTH_CELLS) SYNTH_JSON=$@ \
	SYNTH_STAT=$(GATE_DIR)/synth_stat.txt TMPDIR=/tmp \
	  yosys -q -l $(GATE_DIR)/synth.log -c $(SYNTH_SCRIPT) \
	  || { grep -A4 -i "error" $(GATE_DIR)/synth.log | head -40; rm -f $@; exit 1; }

# cells_sim.v of Yosys declares DP16KD as an empty black box, so the block
# RAMs are renamed to the project's model before the netlist is written. The
# pads are renamed as well, because Verilator refuses the Yosys pad model.
# The PLL model has no parameters for the trim, lock and unused outputs,
# which stay at their defaults in the design, so they are dropped from the
# copy.
GATE_PLL_UNSET := CLKOP_TRIM_DELAY CLKOP_TRIM_POL CLKOS_TRIM_DELAY CLKOS_TRIM_POL CLKOS2_CPHASE \
                  CLKOS2_FPHASE CLKOS3_CPHASE CLKOS3_FPHASE INT_LOCK_STICKY PLL_LOCK_DELAY \
                  PLL_LOCK_MODE REFIN_RESET SYNC_ENABLE

$(GATE_NETLIST): $(GATE_JSON)
	TMPDIR=/tmp yosys -q -l $(GATE_DIR)/write.log -p "read_json $<; chtype -map DP16KD dp16kd_model; \
	  chtype -map TRELLIS_IO trellis_io_model; setparam $(addprefix -unset ,$(GATE_PLL_UNSET)) t:EHXPLLL; write_verilog -noattr $@"

gate-netlist: $(GATE_NETLIST)

# ----------------------------------------------------------------------------
# Reference run on the RTL
# ----------------------------------------------------------------------------
# The same bench on the RTL in Verilator gives the frames that the netlist
# must return byte for byte.
GATE_BENCH   := tb/gate/tb_gate.sv
GATE_SIM     := $(shell grep -v '^\s*\(\#\|$$\)' tb/sim/files.f)
GATE_RTL_BIN := $(GATE_DIR)/rtl/obj/Vtb_gate

$(GATE_RTL_BIN): $(RTL_FILES) $(GATE_SIM) $(GATE_BENCH) $(REL_FW_DIR)/protect_end.txt
	@rm -rf $(GATE_DIR)/rtl/obj
	@mkdir -p $(GATE_DIR)/rtl
	verilator --binary --timing -j 4 --top-module tb_gate --timescale 1ps/1ps -DGATE_RTL \
	  -GPROTECT_END=$$(cat $(REL_FW_DIR)/protect_end.txt) \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -CFLAGS -O1 \
	  --Mdir $(GATE_DIR)/rtl/obj -o Vtb_gate $(RTL_FILES) $(GATE_SIM) $(GATE_BENCH) \
	  > $(GATE_DIR)/rtl/build.log 2>&1 || { tail -n 30 $(GATE_DIR)/rtl/build.log; exit 1; }

$(GATE_DIR)/rtl/run.log: $(GATE_RTL_BIN) $(REL_FW_DIR)/firmware.hex
	cd $(GATE_DIR)/rtl && timeout 1800 $(abspath $(GATE_RTL_BIN)) +firmware=$(abspath $(REL_FW_DIR)/firmware.hex) \
	  > run.log.new 2>&1; status=$$?; mv run.log.new run.log; exit $$status

# ----------------------------------------------------------------------------
# Netlist run
# ----------------------------------------------------------------------------
# Verilator by default, or Icarus with GATE_SIMULATOR=icarus. Both take the
# cell models that Yosys installs where Yosys keeps them, the project's
# DP16KD, MULT18X18D and pad models and its PLL model. cells_sim.v and
# common_sim.vh both include the flip-flop and I/O cells, which the netlist
# does not use, so NO_INCLUDES turns both includes off. Verilator is two-state,
# so the bench's checks for unknown pins pass trivially there and only the
# Icarus run can fail them.
GATE_SIMULATOR   ?= verilator
GATE_YOSYS_CELLS  = $(shell yosys-config --datdir)/ecp5
GATE_MODELS      := tb/gate/ecp5_gate_cells.v tb/sim/ecp5_pll.sv
GATE_WAIVERS     := tb/gate/gate_sim.vlt
GATE_FLAT        := $(GATE_DIR)/floe_esc_flat.v
GATE_NET_BIN     := $(GATE_DIR)/netlist/obj/Vtb_gate
GATE_NET_JOBS    ?= 4

.PHONY: gate-netlist gate-smoke gate-selftest

# Verilator given the 80,000 parameterized cell instances grew past 16 GB
# while still elaborating, so Yosys first inlines the installed LUT4, CCU2C,
# TRELLIS_FF and TRELLIS_DPR16X4 models into plain logic. Block RAM,
# multiplier, pad and PLL stay instances of the project's models. Even so,
# Verilator needs about 20 GB and a quarter of an hour to convert the flat
# netlist, so gate-smoke stays out of CI.
$(GATE_FLAT): $(GATE_NETLIST)
	test -f $(GATE_YOSYS_CELLS)/cells_sim.v || { echo "FAIL no cells_sim.v in $(GATE_YOSYS_CELLS)"; exit 1; }
	TMPDIR=/tmp yosys -q -l $(GATE_DIR)/flat.log -p "read_verilog $<; \
	  read_verilog -DNO_INCLUDES -I$(GATE_YOSYS_CELLS) $(GATE_YOSYS_CELLS)/cells_sim.v; \
	  hierarchy -top $(RTL_TOP); proc; flatten -noscopeinfo; opt_expr -mux_bool; opt_clean; memory_collect; \
	  stat; write_verilog -noattr $@"

$(GATE_NET_BIN): $(GATE_FLAT) $(GATE_MODELS) $(GATE_WAIVERS) $(GATE_BENCH)
	@rm -rf $(GATE_DIR)/netlist/obj
	@mkdir -p $(GATE_DIR)/netlist
	verilator --binary --timing -j $(GATE_NET_JOBS) --top-module tb_gate --timescale 1ps/1ps \
	  -Wno-fatal -fno-dfg -CFLAGS -O1 --Mdir $(GATE_DIR)/netlist/obj -o Vtb_gate \
	  $(GATE_WAIVERS) $(GATE_MODELS) $(GATE_FLAT) $(GATE_BENCH) \
	  > $(GATE_DIR)/netlist/build.log 2>&1 || { tail -n 30 $(GATE_DIR)/netlist/build.log; exit 1; }

$(GATE_DIR)/tb_gate.vvp: $(GATE_NETLIST) $(GATE_MODELS) $(GATE_BENCH)
	test -f $(GATE_YOSYS_CELLS)/cells_sim.v || { echo "FAIL no cells_sim.v in $(GATE_YOSYS_CELLS)"; exit 1; }
	$(GATE_ICARUS) -s tb_gate -o $@ $(GATE_MODELS) $(GATE_NETLIST) $(GATE_BENCH) \
	  > $(GATE_DIR)/iverilog.log 2>&1 || { tail -n 20 $(GATE_DIR)/iverilog.log; exit 1; }

ifeq ($(GATE_SIMULATOR),icarus)
$(GATE_DIR)/netlist.log: $(GATE_DIR)/tb_gate.vvp
	timeout 7200 vvp -n $< > $@.new 2>&1; status=$$?; mv $@.new $@; exit $$status
else ifeq ($(GATE_SIMULATOR),verilator)
$(GATE_DIR)/netlist.log: $(GATE_NET_BIN)
	timeout 3600 $(abspath $<) > $@.new 2>&1; status=$$?; mv $@.new $@; exit $$status
else
$(error GATE_SIMULATOR must be verilator or icarus, not $(GATE_SIMULATOR))
endif

gate-smoke: $(GATE_DIR)/rtl/run.log $(GATE_DIR)/netlist.log
	@grep -h "^FAIL\|passed, " $^ || true
	$(PYTHON) tb/gate/compare_frames.py $(GATE_DIR)/rtl/run.log $(GATE_DIR)/netlist.log

# ----------------------------------------------------------------------------
# Self-test of the comparison
# ----------------------------------------------------------------------------
# A log with one byte changed and one with a failing check must be refused.
GATE_CASES := tests/cases/release
GATE_BAD   := $(sort $(wildcard $(GATE_CASES)/gate_bad_*.txt))

gate-selftest:
	@test -n "$(GATE_BAD)" || { echo "FAIL no gate_bad_*.txt in $(GATE_CASES)"; exit 1; }
	$(PYTHON) tb/gate/compare_frames.py $(GATE_CASES)/gate_frames.txt $(GATE_CASES)/gate_frames.txt
	@for bad in $(GATE_BAD); do \
	  if $(PYTHON) tb/gate/compare_frames.py $(GATE_CASES)/gate_frames.txt $$bad; then \
	    echo "FAIL $$bad was accepted"; exit 1; \
	  else echo "refused as expected: $$bad"; fi; \
	done

CI_TARGETS += gate-selftest

# ----------------------------------------------------------------------------
# Cell model check
# ----------------------------------------------------------------------------
# A fixture with the block RAM and multiplier shapes of the design is
# synthesized and its netlist run against its RTL. The bad fixture differs
# from the synthesized one in one initial byte and must fail.
GATE_CELLS_DIR := $(REL_DIR)/cells
GATE_FIXTURE   := $(GATE_CASES)/gate_cells_fixture.sv
GATE_ICARUS    = iverilog -g2012 -DNO_INCLUDES -I$(GATE_YOSYS_CELLS) $(GATE_YOSYS_CELLS)/cells_sim.v \
                 $(GATE_YOSYS_CELLS)/cells_ff.vh $(GATE_YOSYS_CELLS)/cells_io.vh

.PHONY: gate-cells

$(GATE_CELLS_DIR)/netlist.v: $(GATE_FIXTURE) mk/gate.mk
	@mkdir -p $(GATE_CELLS_DIR)
	TMPDIR=/tmp yosys -q -l $(GATE_CELLS_DIR)/synth.log -p "read_slang --unroll-limit=100000 $< --top gate_cells_fixture; \
	  synth_ecp5 -nowidelut -top gate_cells_fixture; chtype -map DP16KD dp16kd_model; \
	  rename gate_cells_fixture gate_cells_netlist; write_verilog -noattr $@"

gate-cells: $(GATE_CELLS_DIR)/netlist.v $(GATE_MODELS) tb/gate/tb_gate_cells.sv
	$(GATE_ICARUS) -s tb_gate_cells -o $(GATE_CELLS_DIR)/good.vvp tb/gate/ecp5_gate_cells.v $(GATE_FIXTURE) \
	  $(GATE_CELLS_DIR)/netlist.v tb/gate/tb_gate_cells.sv
	$(GATE_ICARUS) -s tb_gate_cells -o $(GATE_CELLS_DIR)/bad.vvp tb/gate/ecp5_gate_cells.v \
	  $(GATE_CASES)/gate_cells_bad_fixture.sv $(GATE_CELLS_DIR)/netlist.v tb/gate/tb_gate_cells.sv
	UNIT_TIMEOUT=900 bash tb/unit/run_unit.sh pass $(GATE_CELLS_DIR)/good tb/xcheck/run_vvp.sh $(GATE_CELLS_DIR)/good.vvp
	UNIT_TIMEOUT=900 bash tb/unit/run_unit.sh fail $(GATE_CELLS_DIR)/bad tb/xcheck/run_vvp.sh $(GATE_CELLS_DIR)/bad.vvp

CI_TARGETS += gate-cells
