# ============================================================================
# flow.mk
# Synthesis, packing, place and route and their checks
# ============================================================================

include flow/settings.mk

FLOW_DIR  := $(BUILD)/flow
FLOW_JSON := $(FLOW_DIR)/floe_esc.json
FLOW_LPF  ?= constraints/floe_esc.lpf
CROSSINGS ?= constraints/crossings.tsv

PNR_PART  := $(PNR_DEVICE) --package $(PNR_PACKAGE) --speed $(PNR_SPEED)

.PHONY: synth pack full full-check ooc flow-selftest

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The firmware image goes into the CPU RAM's initial values.
FLOW_FW_HEX := $(BUILD)/fw/firmware.hex
FLOW_FW_END := $(BUILD)/fw/protect_end.txt

$(FLOW_JSON): $(RTL_FILES) rtl/files.f $(SYNTH_SCRIPT) $(SYNTH_CELLS) $(FLOW_FW_HEX) $(FLOW_FW_END)
	@mkdir -p $(FLOW_DIR)
	SYNTH_PARAMS='-G {FW_HEX="$(abspath $(FLOW_FW_HEX))"} -G FW_PROTECT_END='$$(cat $(FLOW_FW_END)) \
	SYNTH_TOP=$(RTL_TOP) SYNTH_FILES="$(RTL_FILES)" SYNTH_CELLS=$(SYNTH_CELLS) SYNTH_JSON=$@ \
	SYNTH_STAT=$(FLOW_DIR)/synth_stat.txt TMPDIR=/tmp \
	  yosys -q -l $(FLOW_DIR)/synth.log -c $(SYNTH_SCRIPT) \
	  || { grep -A4 -i "error" $(FLOW_DIR)/synth.log | head -40; rm -f $@; exit 1; }

$(FLOW_DIR)/synth.ok: $(FLOW_JSON) $(SYNTH_WAIVERS) scripts/check_synth.py
	@rm -f $@
	$(PYTHON) scripts/check_synth.py --log $(FLOW_DIR)/synth.log --json $(FLOW_JSON) \
	  --top $(RTL_TOP) --waivers $(SYNTH_WAIVERS)
	@touch $@

synth: $(FLOW_DIR)/synth.ok

# ----------------------------------------------------------------------------
# Pack
# ----------------------------------------------------------------------------
$(FLOW_DIR)/pack.ok: $(FLOW_DIR)/synth.ok $(FLOW_LPF) flow/settings.mk $(PNR_CLOCKS) scripts/check_pack.py
	@rm -f $@
	$(PYTHON) scripts/check_pack.py --settings-only \
	  --device=$(PNR_DEVICE) --package $(PNR_PACKAGE) --speed $(PNR_SPEED)
	nextpnr-ecp5 $(PNR_PART) --json $(FLOW_JSON) --lpf $(FLOW_LPF) --pack-only \
	  -q -l $(FLOW_DIR)/pack.log
	$(PYTHON) scripts/check_pack.py --log $(FLOW_DIR)/pack.log --json $(FLOW_JSON) \
	  --top $(RTL_TOP) --lpf $(FLOW_LPF) --clocks $(PNR_CLOCKS) \
	  --device=$(PNR_DEVICE) --package $(PNR_PACKAGE) --speed $(PNR_SPEED)
	@touch $@

pack: $(FLOW_DIR)/pack.ok

# ----------------------------------------------------------------------------
# Full-size place and route
# ----------------------------------------------------------------------------
# The committed seed runs in full/, every other seed in full_seed<N>/. The
# seeds run side by side, one nextpnr process each.
SEEDS ?= $(PNR_SEED)

FLOW_ENV = PNR_PART="$(PNR_PART)" PNR_PLACER=$(PNR_PLACER) PNR_ROUTER=$(PNR_ROUTER) \
  PNR_THREADS=$(PNR_THREADS) PNR_CLOCKS=$(PNR_CLOCKS) FLOW_JSON=$(FLOW_JSON) \
  FLOW_LPF=$(FLOW_LPF) CROSSINGS=$(CROSSINGS) PYTHON=$(PYTHON) PNR_FLOORPLAN=$(PNR_FLOORPLAN)

full: $(FLOW_DIR)/pack.ok
	@status=0; pids=""; \
	for seed in $(SEEDS); do \
	  dir=$(FLOW_DIR)/full; [ $$seed = $(PNR_SEED) ] || dir=$(FLOW_DIR)/full_seed$$seed; \
	  mkdir -p $$dir; \
	  echo "full: seed $$seed in $$dir"; \
	  $(FLOW_ENV) flow/pnr.sh $$seed $$dir > $$dir/flow.out 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for seed in $(SEEDS); do \
	  dir=$(FLOW_DIR)/full; [ $$seed = $(PNR_SEED) ] || dir=$(FLOW_DIR)/full_seed$$seed; \
	  echo "=== seed $$seed ($$dir)"; cat $$dir/flow.out; \
	done; \
	exit $$status

full-check:
	@status=0; \
	for seed in $(SEEDS); do \
	  dir=$(FLOW_DIR)/full; [ $$seed = $(PNR_SEED) ] || dir=$(FLOW_DIR)/full_seed$$seed; \
	  echo "=== seed $$seed ($$dir)"; \
	  $(FLOW_ENV) flow/pnr.sh --check-only $$seed $$dir || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Out-of-context run of one unit
# ----------------------------------------------------------------------------
UNIT ?=
FREQ ?= $(OOC_FREQ)

ooc:
	@test -n "$(UNIT)" || { echo "ooc: give UNIT=<module>"; exit 1; }
	$(FLOW_ENV) OOC_FILES="$(RTL_FILES)" SYNTH_SCRIPT=$(SYNTH_SCRIPT) SYNTH_CELLS=$(SYNTH_CELLS) \
	  flow/ooc.sh $(UNIT) $(FREQ) $(FLOW_DIR)/ooc/$(UNIT)

# ----------------------------------------------------------------------------
# Self-test of the flow checks on committed cases
# ----------------------------------------------------------------------------
flow-selftest:
	tests/cases/flow/run_selftest.sh

CI_TARGETS += synth pack flow-selftest
