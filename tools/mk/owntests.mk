# Project tests outside the sign-off bench: memory BIST, the latency probe and
# the register bridge under core and APB resets

# Keep the including Makefile's default goal
OWN_GOAL := $(.DEFAULT_GOAL)

OWN_BUILD := build/owntests
OWN_RTL := rtl/mop_pkg.sv $(filter-out rtl/mop_pkg.sv,$(sort $(wildcard rtl/*.sv)))
OWN_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
OWN_MODELS := tests/models/fakeram_256x128.sv $(OWN_CELLS)
OWN_VERILATE := --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps
OWN_SEED ?= 1

.PHONY: test-bist test-bist-unit test-bist-top test-probe test-bridge test-bridge-probe test-apb-reset test-apb-reset-probe

test-bist: test-bist-unit test-bist-top

# March C- engine alone, staging and ring sizes
test-bist-unit:
	@mkdir -p $(OWN_BUILD)/unit
	@misses=""; \
	for halves in 1 2; do \
	  log=$(OWN_BUILD)/unit/sim_halves$$halves.log; \
	  $(SIM) --seed $(OWN_SEED) --timescale 1ns/1ps -G HALVES=$$halves --top mop_bist_tb tests/bist/mop_bist_tb.sv \
	    rtl/mop_bist.sv rtl/mop_sram.sv tests/models/fakeram_256x128.sv > $$log 2>&1 \
	    && grep -q "BIST UNIT PASS" $$log || misses="$$misses sim/halves$$halves"; \
	  dir=$(OWN_BUILD)/unit/verilated_halves$$halves; \
	  log=$(OWN_BUILD)/unit/verilated_halves$$halves.log; \
	  $(SIM_VERILATE) $(OWN_VERILATE) -GHALVES=$$halves --top-module mop_bist_tb -Mdir $$dir \
	    tests/bist/mop_bist_tb.sv rtl/mop_bist.sv rtl/mop_sram.sv tests/models/fakeram_256x128.sv > $$log.build 2>&1 \
	    && $$dir/Vmop_bist_tb +verilator+seed+$(OWN_SEED) > $$log 2>&1 \
	    && grep -q "BIST UNIT PASS" $$log || misses="$$misses verilated/halves$$halves"; \
	done; \
	if [ -n "$$misses" ]; then echo "test-bist-unit failed:$$misses"; exit 1; fi; \
	echo "test-bist-unit passed"

# Whole packer over APB: one clean run, then one stuck bit in each macro
test-bist-top:
	@mkdir -p $(OWN_BUILD)/bist
	@test -f $(OWN_CELLS) || { echo "no clock gate model at $(OWN_CELLS)"; exit 1; }
	@dir=$(OWN_BUILD)/bist/verilated; \
	$(SIM_VERILATE) $(OWN_VERILATE) --top-module mop_bist_top_tb -Mdir $$dir \
	  $(OWN_RTL) $(OWN_MODELS) tests/bist/mop_bist_top_tb.sv > $(OWN_BUILD)/bist/verilated.build.log 2>&1 \
	  || { echo "test-bist-top: build failed, see $(OWN_BUILD)/bist/verilated.build.log"; exit 1; }
	@misses=""; \
	grep -v '^#' tests/cases/faults.txt | grep -v '^ *$$' > $(OWN_BUILD)/bist/faults.list; \
	echo "clean" >> $(OWN_BUILD)/bist/faults.list; \
	while read -r name macro addr bit value flag; do \
	  if [ "$$name" = clean ]; then \
	    args=""; \
	  else \
	    args="+stuck_macro=$$macro +stuck_addr=$$addr +stuck_bit=$$bit +stuck_value=$$value +expect_fail=$$flag"; \
	  fi; \
	  log=$(OWN_BUILD)/bist/$$name.verilated.log; \
	  $(OWN_BUILD)/bist/verilated/Vmop_bist_top_tb +verilator+seed+$(OWN_SEED) $$args > $$log 2>&1 \
	    && grep -q "^BIST PASS" $$log || misses="$$misses $$name/verilated"; \
	  log=$(OWN_BUILD)/bist/$$name.sim.log; \
	  $(SIM) --seed $(OWN_SEED) --timescale 1ns/1ps --top mop_bist_top_tb $(OWN_RTL) $(OWN_MODELS) tests/bist/mop_bist_top_tb.sv \
	    $$args > $$log 2>&1 \
	    && grep -q "^BIST PASS" $$log || misses="$$misses $$name/sim"; \
	  echo "$$name: `grep -h -E '^BIST (PASS|FAIL)' $(OWN_BUILD)/bist/$$name.*.log | sort -u | tr '\n' ' '`"; \
	done < $(OWN_BUILD)/bist/faults.list; \
	grep -h "^BIST_SIG" $(OWN_BUILD)/bist/clean.sim.log; \
	if [ -n "$$misses" ]; then echo "test-bist-top failed:$$misses"; exit 1; fi; \
	echo "test-bist-top passed"

# Lane-to-staging and grant-to-output edges of every partition. PROBE_ARGS
# passes plusargs to both runs, such as +lane_budget=N or +grant_budget=N.
test-probe:
	@mkdir -p $(OWN_BUILD)/probe
	@test -f $(OWN_CELLS) || { echo "no clock gate model at $(OWN_CELLS)"; exit 1; }
	@misses=""; \
	dir=$(OWN_BUILD)/probe/verilated; \
	log=$(OWN_BUILD)/probe/verilated.log; \
	$(SIM_VERILATE) $(OWN_VERILATE) --top-module mop_probe_tb -Mdir $$dir \
	  $(OWN_RTL) $(OWN_MODELS) tests/probe/mop_probe_tb.sv > $$log.build 2>&1 \
	  && $$dir/Vmop_probe_tb +verilator+seed+$(OWN_SEED) $(PROBE_ARGS) > $$log 2>&1 \
	  && grep -q "^PROBE PASS" $$log || misses="$$misses verilated"; \
	log=$(OWN_BUILD)/probe/sim.log; \
	$(SIM) --seed $(OWN_SEED) --timescale 1ns/1ps --top mop_probe_tb $(OWN_RTL) $(OWN_MODELS) tests/probe/mop_probe_tb.sv \
	  $(PROBE_ARGS) > $$log 2>&1 \
	  && grep -q "^PROBE PASS" $$log || misses="$$misses sim"; \
	grep -h "^PROBE u_part" $$log; \
	if [ -n "$$misses" ]; then echo "test-probe failed:$$misses"; exit 1; fi; \
	echo "test-probe passed"

# Register bridge alone (mop_reset, mop_sync, mop_apb, mop_regs) under a core
# reset after the acknowledge, in both simulators
BRIDGE_BUILD := $(OWN_BUILD)/bridge
BRIDGE_THREADS ?= 3
BRIDGE_VERILATE := --binary --timing -j $(BRIDGE_THREADS) -Wno-fatal --timescale 1ns/1ps
BRIDGE_SIM_FLAGS := --seed $(OWN_SEED) --threads 1 --build-threads $(BRIDGE_THREADS) --timescale 1ns/1ps
bridge_sources = tests/bridge/mop_bridge_tb.sv $(addprefix $(1)/,mop_pkg.sv mop_sync.sv mop_reset.sv mop_apb.sv mop_regs.sv)

# The bench on the RTL in folder $(1), logs in folder $(2). Each run's exit
# status is left in the shell variables verilated and sim.
define bridge_bench
mkdir -p $(2); \
started=`date +%s`; \
$(SIM_VERILATE) $(BRIDGE_VERILATE) --top-module mop_bridge_tb -Mdir $(2)/verilated $(call bridge_sources,$(1)) \
  > $(2)/verilated.build.log 2>&1 \
  && $(2)/verilated/Vmop_bridge_tb +verilator+seed+$(OWN_SEED) > $(2)/verilated.log 2>&1; \
verilated=$$?; \
echo "verilated: $$((`date +%s` - started)) s, `grep -h '^BRIDGE' $(2)/verilated.log | tail -n 1`"; \
started=`date +%s`; \
$(SIM) $(BRIDGE_SIM_FLAGS) --top mop_bridge_tb $(call bridge_sources,$(1)) > $(2)/sim.log 2>&1; \
sim=$$?; \
echo "sim: $$((`date +%s` - started)) s, `grep -h '^BRIDGE' $(2)/sim.log | tail -n 1`"; \
grep -E '^ *(read|write): ' $(2)/verilated.log $(2)/sim.log
endef

# Passes when both runs end with BRIDGE PASS
test-bridge:
	@rm -rf $(BRIDGE_BUILD)/rtl
	@$(call bridge_bench,rtl,$(BRIDGE_BUILD)/rtl); \
	misses=""; \
	for run in verilated sim; do \
	  log=$(BRIDGE_BUILD)/rtl/$$run.log; \
	  status=$${!run}; \
	  last=`grep '^BRIDGE' $$log | tail -n 1`; \
	  if [ "$$status" -ne 0 ] || [ "$$last" != "BRIDGE PASS" ]; then misses="$$misses $$run"; fi; \
	done; \
	if [ -n "$$misses" ]; then echo "test-bridge failed:$$misses"; exit 1; fi; \
	echo "test-bridge passed"

# The bench on a copy of the RTL with the old core reset branch, which drops
# the acknowledge under a high request. Passes only when both runs fail the
# response check.
test-bridge-probe:
	@rm -rf $(BRIDGE_BUILD)/probe
	@mkdir -p $(BRIDGE_BUILD)/probe
	@cp -r rtl $(BRIDGE_BUILD)/probe/rtl
	@patch -d $(BRIDGE_BUILD)/probe -p1 --fuzz=0 --no-backup-if-mismatch < tests/bridge/rerun.patch \
	  > $(BRIDGE_BUILD)/probe/patch.log 2>&1 \
	  && ! grep -q -i -E 'hunk|offset|fuzz' $(BRIDGE_BUILD)/probe/patch.log \
	  || { cat $(BRIDGE_BUILD)/probe/patch.log; echo "test-bridge-probe: rerun.patch does not apply cleanly"; exit 1; }
	@$(call bridge_bench,$(BRIDGE_BUILD)/probe/rtl,$(BRIDGE_BUILD)/probe/logs); \
	misses=""; \
	for run in verilated sim; do \
	  log=$(BRIDGE_BUILD)/probe/logs/$$run.log; \
	  status=$${!run}; \
	  if [ "$$status" -eq 0 ] || ! grep -q '^BRIDGE FAIL response [1-9]' $$log; then misses="$$misses $$run"; fi; \
	done; \
	if [ -n "$$misses" ]; then echo "test-bridge-probe failed, the bench did not fail the response check:$$misses"; exit 1; fi; \
	echo "test-bridge-probe passed"

# Register bridge alone under an APB reset at its minimum length, with clk
# slow or stopped, in both simulators
APB_RESET_BUILD := $(OWN_BUILD)/apb_reset
apb_reset_sources = tests/bridge/mop_apb_reset_tb.sv $(addprefix rtl/,mop_pkg.sv mop_sync.sv mop_reset.sv mop_apb.sv mop_regs.sv)

# Builds both simulations into folder $(1)
define apb_reset_build
mkdir -p $(1); \
$(SIM_VERILATE) $(BRIDGE_VERILATE) --top-module mop_apb_reset_tb -Mdir $(1)/verilated $(apb_reset_sources) \
  > $(1)/verilated.build.log 2>&1 || { tail -n 20 $(1)/verilated.build.log; exit 1; }
endef

# Runs the verilated bench with plusargs $(2) into log $(1).log, and the
# simulator with the same plusargs into $(1).sim.log. Each run's exit status
# is left in the shell variables verilated and sim.
define apb_reset_run
$(APB_RESET_BUILD)/verilated/Vmop_apb_reset_tb +verilator+seed+$(OWN_SEED) $(2) > $(1).log 2>&1; \
verilated=$$?; \
echo "verilated $(notdir $(1)): `grep -h '^APB RESET' $(1).log | tail -n 1`"; \
$(SIM) $(BRIDGE_SIM_FLAGS) --top mop_apb_reset_tb $(apb_reset_sources) $(2) > $(1).sim.log 2>&1; \
sim=$$?; \
echo "sim $(notdir $(1)): `grep -h '^APB RESET' $(1).sim.log | tail -n 1`"; \
grep -h -E '^(read|write) after|^clk .* failed$$' $(1).log | grep -v ' 0 of '
endef

# Passes when both runs end with APB RESET PASS
test-apb-reset:
	@rm -rf $(APB_RESET_BUILD)
	@$(call apb_reset_build,$(APB_RESET_BUILD))
	@$(call apb_reset_run,$(APB_RESET_BUILD)/rule,); \
	misses=""; \
	if [ "$$verilated" -ne 0 ] || [ "`grep '^APB RESET' $(APB_RESET_BUILD)/rule.log | tail -n 1`" != "APB RESET PASS" ]; then misses="$$misses verilated"; fi; \
	if [ "$$sim" -ne 0 ] || [ "`grep '^APB RESET' $(APB_RESET_BUILD)/rule.sim.log | tail -n 1`" != "APB RESET PASS" ]; then misses="$$misses sim"; fi; \
	if [ -n "$$misses" ]; then echo "test-apb-reset failed:$$misses"; exit 1; fi; \
	echo "test-apb-reset passed"

# The same bench against two resets that break the rule: presetn for 4 pclk
# cycles with no clk count, and a stopped clk that runs again only 3 pclk
# cycles after presetn rises. Passes only when every run fails the data check.
test-apb-reset-probe:
	@rm -rf $(APB_RESET_BUILD)/probe
	@test -x $(APB_RESET_BUILD)/verilated/Vmop_apb_reset_tb || { $(call apb_reset_build,$(APB_RESET_BUILD)); }
	@mkdir -p $(APB_RESET_BUILD)/probe
	@misses=""; \
	$(call apb_reset_run,$(APB_RESET_BUILD)/probe/pclk_only,+reset_clk=0); \
	for log in pclk_only.log pclk_only.sim.log; do \
	  grep -q '^APB RESET FAIL data [1-9]' $(APB_RESET_BUILD)/probe/$$log || misses="$$misses $$log"; \
	done; \
	$(call apb_reset_run,$(APB_RESET_BUILD)/probe/late_clock,+restart_late=3); \
	for log in late_clock.log late_clock.sim.log; do \
	  grep -q '^APB RESET FAIL data [1-9]' $(APB_RESET_BUILD)/probe/$$log || misses="$$misses $$log"; \
	done; \
	if [ -n "$$misses" ]; then echo "test-apb-reset-probe failed, the bench did not fail the data check:$$misses"; exit 1; fi; \
	echo "test-apb-reset-probe passed"

.DEFAULT_GOAL := $(OWN_GOAL)
