SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
BUILD ?= build
override BUILD := $(abspath $(BUILD))
export TMPDIR ?= /tmp
export TB_BUILD := $(BUILD)/tb

ROOT := $(abspath .)
STAMP := python3 $(ROOT)/scripts/stamp.py
NEXTPNR_DEVICE := --85k --package CABGA756 --speed 8
SEED := $(shell cat fpga/seed)
SEEDS := 1 2 3 4

# sources, in compile order, from the committed lists
list = $(shell grep -v '^[[:space:]]*\(\#\|$$\)' $(1))
ASIC_FILES := $(call list,fpga/files_asic.f)
FPGA_FILES := $(call list,fpga/files_fpga.f)
FPGA_SIM := $(filter-out $(FPGA_FILES),$(call list,fpga/files_fpga_sim.f))
LPF := fpga/retx.lpf

# first-frame order under replacing requests and after a queue overflow, the 10 us rule with first frames
# replaced just before or just after their hand-offs, with first frames that their buckets refuse, with
# a hold that ends before its first frame is ready and with two first frames of a port built together, a port's
# third first frame behind continuations that hold its TX slots, and egress at the cap with one-record datagrams
# and short requests, on both forms; egress_small_requests_together misses its 3.9 Gb/s on the FPGA form (README
# known issue 3), so CI runs it on the ASIC form only, and first_order_bucket_discard_records_four misses the 10 us
# rule on both forms (README known issue 35) and runs outside CI
DISPATCH_CASES := first_order_replace first_order_rerequest first_order_in_flight first_order_overflow \
  first_order_discard first_order_discard_late first_order_discard_late_two first_order_replace_chain \
  first_order_withdraw_handed first_order_bucket_discard first_order_bucket_discard_records \
  first_order_bucket_discard_records_four latency_hold_expiry latency_full_pair latency_full_ports \
  first_slot_third_phase egress_small egress_small_requests egress_small_requests_together
DISPATCH_CI_CASES := $(filter-out first_order_bucket_discard_records_four,$(DISPATCH_CASES))
# next_seq across a multiple of 65,536, and ECC counts after power-up, on both forms and in CI
CARRY_CASES := carry_missing carry_too_large carry_step carry_recover ecc_power_up ecc_power_up_errors
# scenarios run in CI on each form
CI_ASIC_CASES := smoke errors gap four_state cap_all_ports latency_full_load pacing_empty_buckets \
  pacing_mixed_rates pacing_one_port_burst pacing_request_phase reset_core reset_rx reset_sram reset_tx reset_usb \
  ecc mdio trace_capture counters hold_phase replace_round_trip cap_slot_refill $(CARRY_CASES) $(DISPATCH_CI_CASES)
CI_CASES := smoke errors reset_core reset_sram reset_tx ecc mdio trace_capture $(CARRY_CASES) \
  $(filter-out egress_small_requests_together,$(DISPATCH_CI_CASES))
# the hold, replace and cap round-trip sweeps on both forms, outside CI
CLOSURE_CASES := hold_phase hold_phase_full replace_round_trip cap_slot_refill
# bursts of first frames and early-ending datagrams on both forms, outside CI
BURST_CASES := first_burst first_burst_ports first_burst_refill early_end
# host-side scenarios on both forms, outside CI (trace_wrap simulates 18 ms)
HOST_CASES := ecc mdio trace_capture counters trace_wrap
# wall-clock limit in seconds of a scenario that runs longer than the default 3000 (the FPGA form takes about
# 160 s a simulated millisecond)
TIMEOUT_trace_wrap := 7200
# domain reset scenarios on both forms, outside CI (CI runs reset_rx and reset_usb on the ASIC form only)
RESET_CASES := reset_core reset_rx reset_sram reset_tx reset_usb
FOUR_STATE_CASE := four_state
MUTANT_CASES := smoke errors gap pacing_request_phase reset_core
# first-frame latency with the read lead and the logger, on both forms, outside CI
LEAD_CASES := latency_count_end latency_logger_phase latency_logger_idle

.PHONY: FORCE all test ci lint ref ref-test tb-selftest unit-history unit-timebase unit-platform unit-header mutant-history sim sim-fpga sim-asic sim-host sim-reset sim-closure sim-burst sim-lead \
        sim-dispatch \
        four-state synth pack pins \
        pnr pnr-seeds hold-probe bit crossings model mutants mutant-sim mutant-pins mutant-port mutant-port-build mutant-unit \
        long long-asic long-fpga netlist-smoke \
        release clean

all: test

test: ci

ci: lint ref-test tb-selftest unit-history unit-timebase unit-platform sim four-state pack pins mutants
	@echo "ci: all stages passed"

# lint
$(BUILD)/lint/%.sources: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ --text "$(if $(filter asic,$*),$(ASIC_FILES),$(FPGA_FILES))" \
	  $(if $(filter asic,$*),$(ASIC_FILES),$(FPGA_FILES)) lint.vlt

$(BUILD)/lint/%.ok: $(BUILD)/lint/%.sources
	verilator --lint-only -Wall lint.vlt --top-module retx_$*_top \
	  $(if $(filter fpga,$*),$(FPGA_SIM) lib/fpga/sim/models.vlt) \
	  $(if $(filter asic,$*),$(ASIC_FILES),$(FPGA_FILES)) > $(BUILD)/lint/$*.verilator.log 2>&1 \
	  || { cat $(BUILD)/lint/$*.verilator.log; exit 1; }
	yosys -q -l $(BUILD)/lint/$*.yosys.log -p "$(if $(filter fpga,$*),read_verilog -lib +/ecp5/cells_ff.vh +/ecp5/cells_io.vh;) \
	  read_slang --top retx_$*_top $(if $(filter fpga,$*),/usr/local/share/yosys/ecp5/cells_bb.v) \
	  $(if $(filter asic,$*),$(ASIC_FILES),$(FPGA_FILES)); hierarchy -check" > /dev/null
	iverilog -g2012 -o $(BUILD)/lint/$*.vvp -s retx_$*_top $(if $(filter fpga,$*),$(FPGA_SIM)) \
	  $(if $(filter asic,$*),$(ASIC_FILES),$(FPGA_FILES)) > $(BUILD)/lint/$*.iverilog.log 2>&1 \
	  || { cat $(BUILD)/lint/$*.iverilog.log; exit 1; }
	@touch $@

lint: $(BUILD)/lint/asic.ok $(BUILD)/lint/fpga.ok
	@echo "lint: both forms pass Verilator -Wall, yosys read_slang and Icarus"

# reference model
ref:
	$(MAKE) -C ref BUILD=$(BUILD)/ref all

ref-test: ref
	$(MAKE) -C ref BUILD=$(BUILD)/ref test

unit-history:
	HISTORY_UNIT_OUT=$(BUILD)/unit/history sh tb/unit/history/run.sh ci

# every Gray value of the time base's TX copy, and a planted fault (about a minute)
unit-timebase:
	bash tb/unit/timebase/run.sh $(BUILD)/unit/timebase

# the platform benches (crossing FIFO, clock and reset, host unit, counter bank, device cell models) on both
# forms, and their planted faults (about four minutes)
unit-platform:
	PLATFORM_BUILD=$(BUILD)/unit/platform bash tb/unit/platform/run.sh

# the header writer's unit run, outside CI (about six minutes)
unit-header:
	bash tb/unit/header/run.sh $(BUILD)/unit/header

tb-selftest:
	TB_BUILD=$(BUILD)/tb-selftest tb/check_cases.sh --sim verilator --form asic --files fpga/files_asic.f --timeout 600

# top-level scenarios
define scenario
$(BUILD)/sim/$(2)/$(1)/check.txt: ref $(BUILD)/sim/$(2).built FORCE
	@mkdir -p $(BUILD)/sim/$(2)/$(1)
	rm -rf $(BUILD)/sim/$(2)/$(1)/ev $(BUILD)/sim/$(2)/$(1)/out
	$(BUILD)/ref/retx_ref gen tests/cases/$(1).scn $(BUILD)/sim/$(2)/$(1)/ev
	tb/run.sh --sim verilator --form $(2) --files $(if $(filter asic,$(2)),fpga/files_asic.f,fpga/files_fpga_sim.f) \
	  --timeout $(or $(TIMEOUT_$(1)),3000) $(BUILD)/sim/$(2)/$(1)/ev $(BUILD)/sim/$(2)/$(1)/out || true
	$(BUILD)/ref/retx_ref check tests/cases/$(1).scn $(BUILD)/sim/$(2)/$(1)/ev $(BUILD)/sim/$(2)/$(1)/out \
	  > $(BUILD)/sim/$(2)/$(1)/check.tmp || { cat $(BUILD)/sim/$(2)/$(1)/check.tmp; exit 1; }
	mv $(BUILD)/sim/$(2)/$(1)/check.tmp $$@
endef

$(BUILD)/sim/%.sources: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(if $(filter asic,$*),$(ASIC_FILES),$(FPGA_FILES) $(FPGA_SIM))

# one testbench build per form, before its scenarios run side by side
$(BUILD)/sim/%.built: $(BUILD)/sim/%.sources
	tb/run.sh --build-only --sim verilator --form $* \
	  --files $(if $(filter asic,$*),fpga/files_asic.f,fpga/files_fpga_sim.f)
	@touch $@

$(foreach case,$(sort $(CI_CASES) $(HOST_CASES) $(RESET_CASES) $(CLOSURE_CASES) $(BURST_CASES) $(LEAD_CASES) $(DISPATCH_CASES)),$(eval $(call scenario,$(case),fpga)))
$(foreach case,$(sort $(CI_ASIC_CASES) $(HOST_CASES) $(RESET_CASES) $(CLOSURE_CASES) $(BURST_CASES) $(LEAD_CASES) $(DISPATCH_CASES)),$(eval $(call scenario,$(case),asic)))

sim-fpga: $(foreach case,$(CI_CASES),$(BUILD)/sim/fpga/$(case)/check.txt)
sim-asic: $(foreach case,$(CI_ASIC_CASES),$(BUILD)/sim/asic/$(case)/check.txt)
SIM_CHECKS := $(foreach case,$(CI_CASES),$(BUILD)/sim/fpga/$(case)/check.txt) \
  $(foreach case,$(CI_ASIC_CASES),$(BUILD)/sim/asic/$(case)/check.txt)

sim: sim-fpga sim-asic
	@for file in $(SIM_CHECKS); do echo "$$file: $$(tail -1 $$file)"; done

HOST_CHECKS := $(foreach form,asic fpga,$(foreach case,$(HOST_CASES),$(BUILD)/sim/$(form)/$(case)/check.txt))

sim-host: $(HOST_CHECKS)
	@for file in $(HOST_CHECKS); do echo "$$file: $$(tail -1 $$file)"; done

RESET_CHECKS := $(foreach form,asic fpga,$(foreach case,$(RESET_CASES),$(BUILD)/sim/$(form)/$(case)/check.txt))

sim-reset: $(RESET_CHECKS)
	@for file in $(RESET_CHECKS); do echo "$$file: $$(tail -1 $$file)"; done

CLOSURE_CHECKS := $(foreach form,asic fpga,$(foreach case,$(CLOSURE_CASES),$(BUILD)/sim/$(form)/$(case)/check.txt))

sim-closure: $(CLOSURE_CHECKS)
	@for file in $(CLOSURE_CHECKS); do echo "$$file: $$(tail -1 $$file)"; done

BURST_CHECKS := $(foreach form,asic fpga,$(foreach case,$(BURST_CASES),$(BUILD)/sim/$(form)/$(case)/check.txt))

sim-burst: $(BURST_CHECKS)
	@for file in $(BURST_CHECKS); do echo "$$file: $$(tail -1 $$file)"; done

LEAD_CHECKS := $(foreach form,asic fpga,$(foreach case,$(LEAD_CASES),$(BUILD)/sim/$(form)/$(case)/check.txt))

sim-lead: $(LEAD_CHECKS)
	@for file in $(LEAD_CHECKS); do echo "$$file: $$(grep latency: $$file)"; done

DISPATCH_CHECKS := $(foreach form,asic fpga,$(foreach case,$(DISPATCH_CASES),$(BUILD)/sim/$(form)/$(case)/check.txt))

sim-dispatch: $(DISPATCH_CHECKS)
	@for file in $(DISPATCH_CHECKS); do echo "$$file: $$(tail -1 $$file)"; done

four-state: ref
	@mkdir -p $(BUILD)/four-state
	rm -rf $(BUILD)/four-state/ev
	$(BUILD)/ref/retx_ref gen tests/cases/$(FOUR_STATE_CASE).scn $(BUILD)/four-state/ev
	tb/run.sh --sim icarus --form fpga --files fpga/files_fpga_sim.f --timeout 5000 $(BUILD)/four-state/ev $(BUILD)/four-state/out

# synthesis and packing
$(BUILD)/synth/sources: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ --text "$(FPGA_FILES)" $(FPGA_FILES) fpga/flow.sh fpga/files_fpga.f

$(BUILD)/synth/retx_fpga.json: $(BUILD)/synth/sources
	bash fpga/flow.sh synth $(BUILD)/synth
	mv $(BUILD)/synth/retx.json $@

synth: $(BUILD)/synth/retx_fpga.json

$(BUILD)/pack/pack.ok: $(BUILD)/synth/retx_fpga.json $(LPF) scripts/check_io_registers.py
	@mkdir -p $(@D)
	nextpnr-ecp5 $(NEXTPNR_DEVICE) --json $< --lpf $(LPF) --pack-only \
	  --write $(BUILD)/pack/retx_packed.json --log $(BUILD)/pack/pack.log -q
	python3 scripts/check_io_registers.py $(BUILD)/pack/retx_packed.json | tee $(BUILD)/pack/io_registers.txt
	@touch $@

pack: $(BUILD)/pack/pack.ok

$(BUILD)/pins/ports.json: $(FPGA_FILES)
	@mkdir -p $(@D)
	yosys -q -p "read_verilog -lib +/ecp5/cells_ff.vh +/ecp5/cells_io.vh; \
	  read_slang --top retx_fpga_top --blackboxed-module retx_core --blackboxed-module history_banks_fpga \
	  /usr/local/share/yosys/ecp5/cells_bb.v $(FPGA_FILES); write_json $@" > /dev/null

pins: $(BUILD)/pins/ports.json $(LPF)
	python3 scripts/check_pins.py $(LPF) $< retx_fpga_top

# place and route, outside CI
# The floorplan's regions (fpga/floorplan.py) are applied before a timing-driven analytic placement (run record
# Place and route 11). Router1 routes the design, which router2 left with overused wires on every placement
# (run record Place and route 16). The routed netlist is written for the clock routing check.
PNR_OPTIONS := --placer static --router router1 --threads 2

$(BUILD)/pnr/seed%/retx.config: $(BUILD)/synth/retx_fpga.json $(LPF) fpga/floorplan.py
	@mkdir -p $(@D)
	cp $< $(@D)/retx_pnr.json
	FLOORPLAN_REPORT=$(@D)/floorplan.txt PLACEMENT_LIST=$(@D)/placement.txt nextpnr-ecp5 $(NEXTPNR_DEVICE) \
	  --json $(@D)/retx_pnr.json --lpf $(LPF) --seed $* \
	  $(PNR_OPTIONS) --pre-place fpga/floorplan.py --pre-route fpga/placement_list.py \
	  --report $(@D)/report.json --detailed-timing-report --textcfg $@.tmp --write $(@D)/retx_routed.json \
	  --log $(@D)/pnr.log --placed-svg $(@D)/placement.svg -q
	mv $@.tmp $@

pnr: $(BUILD)/pnr/seed$(SEED)/retx.config
	python3 scripts/pnr_summary.py $(BUILD)/pnr/seed$(SEED)
	python3 scripts/check_clock_routes.py $(BUILD)/pnr/seed$(SEED)/retx_routed.json \
	  --table $(BUILD)/pnr/seed$(SEED)/clock_routes.md
	python3 scripts/check_crossings.py $(BUILD)/pnr/seed$(SEED)/report.json --netlist $(BUILD)/pnr/seed$(SEED)/retx_pnr.json \
	  --table $(BUILD)/pnr/seed$(SEED)/crossings.md

# every seed, with the clock route and crossing checks of each; any failure fails the target
pnr-seeds:
	$(MAKE) -k -j4 $(foreach seed,$(SEEDS),$(BUILD)/pnr/seed$(seed)/retx.config) || true
	python3 scripts/pnr_summary.py $(foreach seed,$(SEEDS),$(BUILD)/pnr/seed$(seed)) | tee $(BUILD)/pnr/summary.md; \
	  status=$${PIPESTATUS[0]}; \
	  for seed in $(SEEDS); do \
	    python3 scripts/check_clock_routes.py $(BUILD)/pnr/seed$$seed/retx_routed.json \
	      --table $(BUILD)/pnr/seed$$seed/clock_routes.md > $(BUILD)/pnr/seed$$seed/clock_routes.log || status=1; \
	    tail -1 $(BUILD)/pnr/seed$$seed/clock_routes.log; \
	    python3 scripts/check_crossings.py $(BUILD)/pnr/seed$$seed/report.json \
	      --netlist $(BUILD)/pnr/seed$$seed/retx_pnr.json --table $(BUILD)/pnr/seed$$seed/crossings.md \
	      > $(BUILD)/pnr/seed$$seed/crossings.log || status=1; \
	    grep -E '^(ERROR|crossings:)' $(BUILD)/pnr/seed$$seed/crossings.log; \
	  done; exit $$status

# nextpnr's hold analysis on a probe whose delayed clock it must report, and the summary failing on it
hold-probe:
	@mkdir -p $(BUILD)/hold-probe
	yosys -q -p "read_verilog -lib +/ecp5/cells_sim.v; read_verilog tests/cases/hold_probe/hold_probe.v; \
	  synth_ecp5 -top hold_probe -json $(BUILD)/hold-probe/probe.json"
	nextpnr-ecp5 $(NEXTPNR_DEVICE) --json $(BUILD)/hold-probe/probe.json --lpf tests/cases/hold_probe/hold_probe.lpf \
	  --report $(BUILD)/hold-probe/report.json --write $(BUILD)/hold-probe/routed.json --log $(BUILD)/hold-probe/pnr.log -q || true
	! python3 scripts/pnr_summary.py --clocks clk $(BUILD)/hold-probe > $(BUILD)/hold-probe/summary.md
	grep -q '^| hold | | [1-9][0-9]* violations' $(BUILD)/hold-probe/summary.md
	@echo "hold-probe: nextpnr reports the probe's hold violation and the summary fails on it"
	python3 scripts/check_clock_routes.py $(BUILD)/hold-probe/routed.json
	! python3 scripts/check_clock_routes.py --plant $(BUILD)/hold-probe/routed.json
	@echo "hold-probe: the clock routing check passes the probe's clock and fails it with a planted fabric wire"

crossings: pnr

bit: $(BUILD)/pnr/seed$(SEED)/retx.config
	ecppack --compress $< $(BUILD)/pnr/seed$(SEED)/retx.bit

# protocol models, outside CI
model:
	$(MAKE) -C model BUILD=$(BUILD)/model

# planted faults
MUTANT_JOBS ?= 4

# The port bench rows run in mutant-unit, outside CI, because with two rows at a time they added 3.6 minutes
# to this target.
mutants:
	python3 scripts/mutate.py run --skip-check mutant-port --jobs $(MUTANT_JOBS) --workdir $(BUILD)

mutant-sim: lint $(foreach case,$(MUTANT_CASES),$(BUILD)/sim/asic/$(case)/check.txt)

mutant-history: unit-history

mutant-pins: pins

# port benches that judge the port rows
PORT_BENCHES := tb_port_rx tb_port_tx

PORT_SOURCES := $(sort $(wildcard rtl/*.sv rtl/port/*.sv rtl/common/*.sv lib/asic/*.sv tb/*.sv tb/unit/port/*))

$(BUILD)/unit/port-bench/sources: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(PORT_SOURCES)

$(BUILD)/unit/port-bench/built: $(BUILD)/unit/port-bench/sources
	bash tb/unit/port/run.sh $(@D) --bench --build-only $(PORT_BENCHES)
	@touch $@

mutant-port-build: $(BUILD)/unit/port-bench/built

mutant-port: $(BUILD)/unit/port-bench/built
	bash tb/unit/port/run.sh $(BUILD)/unit/port-bench --bench $(PORT_BENCHES)

# the rows that a unit testbench must catch, each with one run of that testbench without a fault, outside CI
mutant-unit:
	python3 scripts/mutate.py run --check mutant-port --jobs $(MUTANT_JOBS) --workdir $(BUILD)

# full-length runs, outside CI
# Each form is built once more with the observers of tb/long_monitor.sv bound into the session engine and
# the history store, in its own build directory so that the CI build is left alone.
LONG_CASES := long_full long_wrap long_pacing
LONG_TIMEOUT := 172800

$(BUILD)/long/%.built: $(BUILD)/sim/%.sources tb/long_monitor.sv
	@mkdir -p $(@D)
	{ grep -v '^[[:space:]]*\(#\|$$\)' $(if $(filter asic,$*),fpga/files_asic.f,fpga/files_fpga_sim.f); \
	  echo tb/long_monitor.sv; } > $(BUILD)/long/$*.f
	TB_BUILD=$(BUILD)/tb-long tb/run.sh --build-only --sim verilator --form $* --files $(BUILD)/long/$*.f
	@touch $@

define long_run
$(BUILD)/long/$(2)/$(1)/report.md: ref $(BUILD)/long/$(2).built FORCE
	@mkdir -p $(BUILD)/long/$(2)/$(1)
	rm -rf $(BUILD)/long/$(2)/$(1)/ev $(BUILD)/long/$(2)/$(1)/out $$@
	$(BUILD)/ref/retx_ref gen tests/cases/$(1).scn $(BUILD)/long/$(2)/$(1)/ev
	start=$$$$(date +%s); \
	TB_BUILD=$(BUILD)/tb-long tb/run.sh --sim verilator --form $(2) --files $(BUILD)/long/$(2).f \
	  --timeout $(LONG_TIMEOUT) $(BUILD)/long/$(2)/$(1)/ev $(BUILD)/long/$(2)/$(1)/out; \
	run=$$$$?; seconds=$$$$(( $$$$(date +%s) - start )); \
	$(BUILD)/ref/retx_ref check tests/cases/$(1).scn $(BUILD)/long/$(2)/$(1)/ev $(BUILD)/long/$(2)/$(1)/out \
	  > $(BUILD)/long/$(2)/$(1)/check.txt; \
	check=$$$$?; \
	python3 scripts/long_report.py --form $(2) --seconds $$$$seconds --run-status $$$$run --check-status $$$$check \
	  tests/cases/$(1).scn $(BUILD)/long/$(2)/$(1) > $$@.tmp; \
	report=$$$$?; cat $$@.tmp; [ $$$$report -eq 0 ] && mv $$@.tmp $$@
endef

$(foreach form,asic fpga,$(foreach case,$(LONG_CASES),$(eval $(call long_run,$(case),$(form)))))

long-asic: $(foreach case,$(LONG_CASES),$(BUILD)/long/asic/$(case)/report.md)
long-fpga: $(foreach case,$(LONG_CASES),$(BUILD)/long/fpga/$(case)/report.md)
long: long-asic long-fpga

# smoke scenario on the synthesized netlist under Verilator, outside CI
netlist-smoke: $(BUILD)/synth/retx_fpga.json
	scripts/sim_netlist.sh --sim verilator --netlist $(BUILD)/synth/retx_netlist.v --scenario tests/cases/smoke.scn \
	  --build $(BUILD)/netlist

release: hold-probe pnr-seeds pnr bit model long netlist-smoke mutant-unit
	@echo "release: see runs/ for the record of this run"

clean:
	rm -rf $(BUILD)/lint $(BUILD)/sim $(BUILD)/synth $(BUILD)/pack $(BUILD)/pins $(BUILD)/pnr $(BUILD)/long $(BUILD)/tb-long \
	  $(BUILD)/netlist

.SECONDARY:

FORCE:
