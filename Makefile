# Ulysses-MCR build

FLOW_HOME ?= /opt/orfs/flow
WORK_HOME ?= $(CURDIR)/build/flow
NUM_CORES ?= 4
RTL_FILES ?= $(sort $(wildcard $(CURDIR)/rtl/*.sv))

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line.
# DFFHQx4 and DFFLQx4 have no scan twin. The scan flops are free, so that repair can size the SDFHx1 that the
# swap puts in (run r9 missed setup behind SDFHx1 outputs with 300 ps slews); synthesis maps no flop to them.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

ORFS_SETTINGS = DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(WORK_HOME) \
  MCR_ROOT=$(CURDIR) \
  MCR_RTL="$(RTL_FILES)" \
  DONT_USE_CELLS="$(DONT_USE)"
ORFS = $(MAKE) -C $(FLOW_HOME) $(ORFS_SETTINGS) NUM_CORES=$(NUM_CORES)

# Detailed routing has a thread count of its own, and each stage repeats exactly only at the same count.
# r16, the signed-off base, ran synthesis to global routing on 4 threads and detailed routing on 10 (30.5 GB).
ROUTE_THREADS ?= 10

RESULTS = $(WORK_HOME)/results/asap7/ulysses_mcr/base
# The base revision's layout: the flow's routed layout after the first ECO round (eco1)
BASE_VARIANT = eco
BASE_RESULTS = $(WORK_HOME)/results/asap7/ulysses_mcr/$(BASE_VARIANT)

.PHONY: synth floorplan place cts route final eco0 eco1 eco ci-place check-floorplan check-flow layout-image

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

cts:
	$(ORFS) cts

route:
	$(ORFS) route

final:
	$(ORFS) $(RESULTS)/5_1_grt.odb
	$(MAKE) -C $(FLOW_HOME) $(ORFS_SETTINGS) NUM_CORES=$(ROUTE_THREADS) final

# ECO stage on the routed database (flow/scripts/eco.tcl), in a flow variant of its own, then the flow's own
# final report (extraction, netlist, DEF) and GDS on its result.
# A second round reads the first round's extraction, because a round times the nets that its repairs create
# without wires: on r10 the first round read +0.2 ps of setup slack and its extraction -70.1 ps.
ECO_RESULTS = $(WORK_HOME)/results/asap7/ulysses_mcr/eco2
# The ECO stages route on detailed routing's thread count
ECO_THREADS ?= $(ROUTE_THREADS)

# Run one round: its variant, the variant that it reads, that variant's routing marker report, any further
# settings for the stage, and the stage's script if not eco.tcl.
# When the router stops on a pin without access point, the stage writes its unrouted database again and ends,
# and routing starts over in a new session (flow/scripts/eco_route.tcl), at most four times.
define eco_round
	@mkdir -p $(WORK_HOME)/results/asap7/ulysses_mcr/$(1)
	-$(ORFS) FLOW_VARIANT=$(1) NUM_CORES=$(ECO_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/$(or $(5),eco).tcl RUN_LOG_NAME_STEM=6_0_eco \
	  MCR_ECO_ODB=$(WORK_HOME)/results/asap7/ulysses_mcr/$(2)/6_final.odb \
	  MCR_ECO_SPEF=$(WORK_HOME)/results/asap7/ulysses_mcr/$(2)/6_final.spef \
	  MCR_ECO_DRC=$(WORK_HOME)/reports/asap7/ulysses_mcr/$(2)/$(3) $(4)
	@log=$(WORK_HOME)/logs/asap7/ulysses_mcr/$(1)/6_0_eco.log; \
	for attempt in 2 3 4 5; do \
	  if grep -q "^eco: done" $$log; then break; fi; \
	  grep -q "^eco: routing stopped at" $$log || break; \
	  echo "eco: routing again in a new session, attempt $$attempt"; \
	  $(ORFS) FLOW_VARIANT=$(1) NUM_CORES=$(ECO_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_route.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco_route$$attempt || true; \
	  log=$(WORK_HOME)/logs/asap7/ulysses_mcr/$(1)/6_0_eco_route$$attempt.log; \
	done; \
	grep -q "^eco: done" $$log || { echo "eco: the round did not finish, see $$log"; exit 1; }
	cp $(WORK_HOME)/results/asap7/ulysses_mcr/$(1)/6_1_fill.sdc $(WORK_HOME)/results/asap7/ulysses_mcr/$(1)/6_final.sdc
	$(ORFS) FLOW_VARIANT=$(1) do-6_report do-gds
endef

# The first round repairs slew and capacitance only. Its result is the base revision's layout: run r19's routed
# layout had 4 pins over the slew limit at the slow corner and 28 at the fast one.
ECO1_SETTINGS ?= MCR_ECO_RESIZE=1 MCR_ECO_SKIP_TIMING=1
eco1: final
	$(call eco_round,eco,base,5_route_drc.rpt,$(ECO1_SETTINGS))

eco: eco1
	$(call eco_round,eco2,eco,eco_route_drc.rpt)

# A round without repairs on the routed layout, which must give back its markers and slack
eco0: final
	$(call eco_round,eco0,base,5_route_drc.rpt,MCR_ECO_NO_REPAIR=1)

ci-place:
	$(ORFS) $(RESULTS)/3_place.odb
	$(MAKE) check-floorplan
	$(MAKE) check-flow

# Each mode's constraints on the placed design: names that match nothing (STA-0366), unconstrained
# endpoints, macro legality and supply connections.
# The supply grids are checked in the first mode's run alone (MCR_GRID), because they do not depend on the
# constraints and their check takes about 78 s of each run's 100 s.
CHECK_SDCS = flow.sdc func.sdc shift.sdc
CHECK_ODB ?= $(RESULTS)/3_place.odb
CHECK_SDC_DIR ?= $(CURDIR)/constraints

check-flow:
	@mkdir -p $(WORK_HOME)/checks
	@set -e; grid=1; for sdc in $(CHECK_SDCS); do \
	  log=$(WORK_HOME)/checks/check_flow_$${sdc%.sdc}.log; \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_flow.tcl MCR_ODB=$(CHECK_ODB) \
	    MCR_SDC=$(CHECK_SDC_DIR)/$$sdc MCR_GRID=$$grid > $$log 2>&1 || { grep -E "PASS|FAIL|Error" $$log; echo "check-flow: $$sdc failed"; exit 1; }; \
	  grid=0; \
	  grep -E "^(PASS|FAIL)|supply grids" $$log; \
	  if grep -q "STA-0366" $$log; then grep "STA-0366" $$log; echo "check-flow: $$sdc names objects that do not exist"; exit 1; fi; \
	done

check-floorplan:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_floorplan.tcl MCR_ODB=$(CHECK_ODB)

# Pictures of the units and the clock tree, from a stage's database (IMAGE_STAGE=3_place before the tree)
# The routed picture comes from the ECO stage's result.
IMAGE_STAGE ?= 6_final
IMAGE_RESULTS ?= $(RESULTS)
layout-image:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/unit_map.tcl MCR_ODB=$(IMAGE_RESULTS)/$(IMAGE_STAGE).odb MCR_BOXES=$(WORK_HOME)/$(IMAGE_STAGE)_boxes.csv
	python3 $(CURDIR)/flow/scripts/unit_map.py $(WORK_HOME)/$(IMAGE_STAGE)_boxes.csv $(WORK_HOME)/$(IMAGE_STAGE).png

# Project checks that sign-off does not make
# Each reads the routed results (base variant), as sign-off does, unless given others, for example OWN_ODB=$(RESULTS)/3_place.odb.
OWN_DIR ?= $(CURDIR)/build/checks
OWN_RESULTS ?= $(BASE_RESULTS)
OWN_ODB ?= $(OWN_RESULTS)/6_final.odb
OWN_NETLIST ?= $(OWN_RESULTS)/6_final.v
OWN_FLOORPLAN ?= $(RESULTS)/2_floorplan.odb
OWN_SIGNOFF ?= $(CURDIR)/build/signoff/ulysses_mcr
OWN_SPEF ?= auto
OWN_THREADS ?= 4
OWN_CORNERS = slow fast typical
OWN_MODES = func shift
OWN_CHECKS = check-scan check-clock-latency check-clock-slew check-cells check-four-state check-four-state-netlist
# The four-state simulation runs on the RTL, or with FOUR_STATE_SOURCE=netlist on OWN_NETLIST with the cells' models
FOUR_STATE_SOURCE ?= rtl
FOUR_STATE_DIR ?= four_state

# The kit's Liberty lists, as the flow sets them
# This calls make by name rather than as $(MAKE), so that make -n does not run the checks' recipes.
OWN_KIT = make -s --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) \
  MCR_ROOT=$(CURDIR) print-WC_NLDM_LIB_FILES print-BC_NLDM_LIB_FILES print-TC_NLDM_LIB_FILES print-ADDITIONAL_LIBS \
  print-PLATFORM_DIR | sed -n 's/^\([A-Z_]*\): \(.*\)$$/export \1="\2"/p'

# Run one clock script in every mode at every corner.
# Parasitics come from sign-off's extraction, else from the flow's 6_final.spef, else from a placement estimate.
# OWN_SPEF names one file for every corner instead, and OWN_SPEF= forces the estimate.
define own_clock_check
	@mkdir -p $(OWN_DIR)/clock
	@eval "$$($(OWN_KIT))"; failed=0; \
	for mode in $(OWN_MODES); do for corner in $(OWN_CORNERS); do \
	  case $$corner in slow) libs=$$WC_NLDM_LIB_FILES;; fast) libs=$$BC_NLDM_LIB_FILES;; *) libs=$$TC_NLDM_LIB_FILES;; esac; \
	  spef=$(OWN_SPEF); \
	  if [ "$$spef" = auto ]; then spef=$$(ls $(OWN_SIGNOFF)/parasitics/$$corner*.spef $(OWN_RESULTS)/6_final.spef 2>/dev/null | head -1); fi; \
	  log=$(OWN_DIR)/clock/$(1)_$${mode}_$$corner.log; \
	  echo "$(1): $$mode at $$corner, log $$log"; \
	  MCR_ROOT=$(CURDIR) MCR_ODB=$(OWN_ODB) MCR_MODE=$$mode MCR_CORNER=$$corner MCR_SPEF=$$spef \
	    MCR_LIBS="$$libs $$ADDITIONAL_LIBS" openroad -no_splash -threads $(OWN_THREADS) -exit \
	    $(CURDIR)/scripts/$(1).tcl > $$log 2>&1 || { failed=1; grep -E "ERROR|Error" $$log | head -3; }; \
	  grep -E "^($(1)|load):" $$log; \
	done; done; \
	if [ $$failed != 0 ]; then echo "$(1): FAIL"; exit 1; fi; echo "$(1): PASS"
endef

# Views for placing the block on the chip: GDS, abstract, Liberty and SPEF at each corner, netlist and the modes' SDC
# VIEWS_RESULTS names the routed results (the ECO revision's, for example), VIEWS_REVISION the folder under build/views.
VIEWS_RESULTS ?= $(BASE_RESULTS)
VIEWS_REVISION ?= $(notdir $(patsubst %/,%,$(VIEWS_RESULTS)))
VIEWS_DIR = $(CURDIR)/build/views/$(VIEWS_REVISION)
VIEWS_SIGNOFF ?= $(OWN_SIGNOFF)
VIEWS_CORNERS = SS TT FF
VIEWS_THREADS ?= 2
VIEWS_KIT = make -s --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) \
  MCR_ROOT=$(CURDIR) print-WC_NLDM_LIB_FILES print-BC_NLDM_LIB_FILES print-TC_NLDM_LIB_FILES print-ADDITIONAL_LIBS \
  print-PLATFORM_DIR print-TECH_LEF | sed -n 's/^\([A-Z_]*\): \(.*\)$$/export \1="\2"/p'

# Each corner's Liberty comes from a session of its own, with only that corner's cells loaded.
# Sign-off's extraction serves only when sign-off read this very database; otherwise OpenROAD extracts with the
# platform's one set of rules, for every corner.
.PHONY: views views-check
views:
	@test -n "$(VIEWS_REVISION)" || { echo "views: no revision name"; exit 1; }
	@rm -rf $(VIEWS_DIR)
	@mkdir -p $(VIEWS_DIR)/gds $(VIEWS_DIR)/lef $(VIEWS_DIR)/lib $(VIEWS_DIR)/netlist $(VIEWS_DIR)/spef \
	  $(VIEWS_DIR)/sdc $(VIEWS_DIR)/model_sdc $(VIEWS_DIR)/logs
	@test -f $(VIEWS_RESULTS)/6_final.odb || { echo "views: $(VIEWS_RESULTS) holds no 6_final.odb"; exit 1; }
	@echo "views: $(VIEWS_RESULTS) into $(VIEWS_DIR)"
	@cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS_DIR)/gds/ulysses_mcr.gds
	@cp $(VIEWS_RESULTS)/6_final.v $(VIEWS_DIR)/netlist/ulysses_mcr.v
	@cp $(CURDIR)/constraints/func.sdc $(CURDIR)/constraints/shift.sdc $(CURDIR)/constraints/clocks.tcl \
	  $(CURDIR)/constraints/func_ports.tcl $(VIEWS_DIR)/sdc/
	@cp $(CURDIR)/constraints/func.sdc $(CURDIR)/constraints/func_ports.tcl $(VIEWS_DIR)/model_sdc/
	@sed '/set_driving_cell/d' $(CURDIR)/constraints/clocks.tcl > $(VIEWS_DIR)/model_sdc/clocks.tcl
	@hash=$$(sha256sum $(VIEWS_RESULTS)/6_final.odb | cut -c1-64); \
	echo "results $(VIEWS_RESULTS)" > $(VIEWS_DIR)/source.txt; echo "odb_sha256 $$hash" >> $(VIEWS_DIR)/source.txt
	@MCR_ODB=$(VIEWS_RESULTS)/6_final.odb MCR_LEF=$(VIEWS_DIR)/lef/ulysses_mcr.lef openroad -no_splash -threads 1 -exit \
	  $(CURDIR)/scripts/write_abstract.tcl > $(VIEWS_DIR)/logs/abstract.log 2>&1 || { tail -3 $(VIEWS_DIR)/logs/abstract.log; exit 1; }; \
	grep "^write_abstract:" $(VIEWS_DIR)/logs/abstract.log
	@eval "$$($(VIEWS_KIT))"; hash=$$(sed -n 's/^odb_sha256 //p' $(VIEWS_DIR)/source.txt); \
	for corner in $(VIEWS_CORNERS); do \
	  case $$corner in SS) libs=$$WC_NLDM_LIB_FILES;; FF) libs=$$BC_NLDM_LIB_FILES;; *) libs=$$TC_NLDM_LIB_FILES;; esac; \
	  spef=$(VIEWS_SIGNOFF)/parasitics/$$corner.spef; rules=; \
	  if [ -f $$spef ] && grep -q $$hash $(VIEWS_SIGNOFF)/report.json 2>/dev/null; then \
	    echo "views: $$corner parasitics from sign-off, $$spef"; cp $$spef $(VIEWS_DIR)/spef/ulysses_mcr_$$corner.spef; \
	  else \
	    echo "views: $$corner has no sign-off extraction of this database, extracting with $$PLATFORM_DIR/rcx_patterns.rules"; \
	    rules=$$PLATFORM_DIR/rcx_patterns.rules; \
	  fi; \
	  log=$(VIEWS_DIR)/logs/views_$$corner.log; \
	  MCR_ROOT=$(CURDIR) MCR_CORNER=$$corner MCR_VIEWS_DIR=$(VIEWS_DIR) MCR_ODB=$(VIEWS_RESULTS)/6_final.odb \
	    MCR_MODEL_SDC=$(VIEWS_DIR)/model_sdc/func.sdc MCR_SPEF=$(VIEWS_DIR)/spef/ulysses_mcr_$$corner.spef MCR_RCX_RULES=$$rules \
	    MCR_LIBS="$$libs $$ADDITIONAL_LIBS" openroad -no_splash -threads $(VIEWS_THREADS) -exit \
	    $(CURDIR)/scripts/write_views.tcl > $$log 2>&1 || { grep -E "ERROR|Error" $$log | head -3; echo "views: $$corner failed, log $$log"; exit 1; }; \
	  grep "^write_views:" $$log; \
	done
	@echo "views: done, $(VIEWS_DIR)"

# Both revisions' views, each read back against its own sign-off run
.PHONY: views-all
views-all:
	$(MAKE) --no-print-directory views views-check VIEWS_RESULTS=$(BASE_RESULTS) VIEWS_REVISION=base \
	  VIEWS_SIGNOFF=$(CURDIR)/build/signoff/ulysses_mcr
	$(MAKE) --no-print-directory views views-check VIEWS_RESULTS=$(ECO_FUNCTIONAL_RESULTS) VIEWS_REVISION=eco \
	  VIEWS_SIGNOFF=$(CURDIR)/build/signoff/ulysses_mcr_eco

# Read-back of the abstract and each corner's Liberty in a wrapper that places the block as a macro, with the
# port slacks compared with sign-off's flat figures of the same database
# Seen to fail on a copy of the r14 views with the slow corner's Liberty cut off halfway (STA-1866), one input's
# setup arc 40 ps easier at the typical corner (72.7 ps from sign-off, 40.1 from the median) and no fast Liberty.
VIEWS_CHECK_DIR ?= $(VIEWS_DIR)/check
views-check:
	@mkdir -p $(VIEWS_CHECK_DIR)
	@hash=$$(sed -n 's/^odb_sha256 //p' $(VIEWS_DIR)/source.txt 2>/dev/null); \
	if [ -z "$$hash" ] || ! grep -q "$$hash" $(VIEWS_SIGNOFF)/report.json 2>/dev/null; then \
	  echo "views-check: FAIL sign-off in $(VIEWS_SIGNOFF) did not read the database of $(VIEWS_DIR)"; exit 1; fi
	@eval "$$($(VIEWS_KIT))"; failed=; \
	for corner in $(VIEWS_CORNERS); do \
	  case $$corner in SS) libs=$$WC_NLDM_LIB_FILES;; FF) libs=$$BC_NLDM_LIB_FILES;; *) libs=$$TC_NLDM_LIB_FILES;; esac; \
	  log=$(VIEWS_CHECK_DIR)/views_check_$$corner.log; \
	  echo "views-check: $$corner, log $$log"; \
	  MCR_CORNER=$$corner MCR_VIEWS_DIR=$(VIEWS_DIR) MCR_CHECK_DIR=$(VIEWS_CHECK_DIR) MCR_TECH_LEF=$$TECH_LEF \
	    MCR_SIGNOFF_TSV=$(VIEWS_SIGNOFF)/timing/func/$$corner/sta.tsv \
	    MCR_LIBS="$$(echo $$libs | tr ' ' '\n' | grep INVBUF_LVT)" openroad -no_splash -threads 1 -exit \
	    $(CURDIR)/scripts/views_check.tcl > $$log 2>&1 || { failed="$$failed $$corner"; grep -m3 "^\[ERROR" $$log; }; \
	  grep "^views_check:" $$log || echo "views-check: $$corner wrote no result"; \
	done; \
	if [ -n "$$failed" ]; then echo "views-check: FAIL at$$failed"; exit 1; fi; echo "views-check: PASS"

.PHONY: signoff signoff-own $(OWN_CHECKS) prove-credit-bank

# Credit bank against its frozen revision, unbounded (PDR), at four VFs
# The miter compares cr_ready, the eligible flags and the register read port at every edge after reset.
# Seen to fail: a copy of the bank whose same-credit test ignores the kind, given as CREDIT_BANK_RTL.
PROVE_DIR ?= $(CURDIR)/build/prove/credit_bank
CREDIT_BANK_FROZEN = a78f306
CREDIT_BANK_RTL ?= $(CURDIR)/rtl/mcr_credit_bank.sv
prove-credit-bank:
	@rm -rf $(PROVE_DIR) && mkdir -p $(PROVE_DIR)
	@git -C $(CURDIR) show $(CREDIT_BANK_FROZEN):rtl/mcr_credit_bank.sv | \
	  sed 's/^module mcr_credit_bank /module mcr_credit_bank_frozen /' > $(PROVE_DIR)/mcr_credit_bank_frozen.sv
	@grep -q "^module mcr_credit_bank_frozen " $(PROVE_DIR)/mcr_credit_bank_frozen.sv || \
	  { echo "prove-credit-bank: FAIL, no frozen credit bank at $(CREDIT_BANK_FROZEN)"; exit 1; }
	@cp $(CURDIR)/tests/credit_bank/credit_bank.sby $(CURDIR)/tests/credit_bank/credit_bank_miter.sv \
	  $(CURDIR)/tests/asap7_icg.v $(CURDIR)/rtl/mcr_clock_gate.sv $(PROVE_DIR)/
	@cp $(CREDIT_BANK_RTL) $(PROVE_DIR)/mcr_credit_bank.sv
	@echo "prove-credit-bank: proving $(CREDIT_BANK_RTL) against $(CREDIT_BANK_FROZEN) in $(PROVE_DIR)"
	@cd $(PROVE_DIR) && sby -f credit_bank.sby > sby.log 2>&1; status=$$?; \
	grep -E "summary|DONE" $(PROVE_DIR)/sby.log | tail -3; \
	if [ $$status = 0 ] && grep -q "DONE (PASS" $(PROVE_DIR)/sby.log; then echo "prove-credit-bank: PASS"; \
	else echo "prove-credit-bank: FAIL"; exit 1; fi


# Scan shift through every chain of the final netlist, with scan_en high
# Seen to fail: a copy of the placed netlist with one flop's SI tied to 1'b0, given as OWN_NETLIST, failed chain 7
# from cycle 821 on.
check-scan:
	@mkdir -p $(OWN_DIR)/scan
	@rm -f $(OWN_DIR)/scan/chains.txt $(OWN_DIR)/scan/scan_shift.log
	@netlist=$(OWN_NETLIST); written=; \
	if [ ! -f $$netlist ]; then netlist=$(OWN_DIR)/scan/ulysses_mcr.v; written=$$netlist; fi; \
	MCR_ODB=$(OWN_ODB) MCR_CHECK_DIR=$(OWN_DIR)/scan MCR_NETLIST_OUT=$$written \
	  openroad -no_splash -threads 1 -exit $(CURDIR)/scripts/scan_chains.tcl > $(OWN_DIR)/scan/chains.log 2>&1; \
	status=$$?; grep "^scan_chains:" $(OWN_DIR)/scan/chains.log; \
	if [ $$status != 0 ]; then echo "check-scan: FAIL"; exit 1; fi; \
	eval "$$($(OWN_KIT))"; \
	echo "check-scan: cell models from $$TC_NLDM_LIB_FILES"; \
	TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func $$TC_NLDM_LIB_FILES; write_verilog -noattr $(OWN_DIR)/scan/cells.v" && \
	echo "check-scan: simulating $$netlist" && \
	iverilog -g2012 -o $(OWN_DIR)/scan/scan_shift.vvp $(CURDIR)/tests/scan_shift_tb.sv $$netlist $(OWN_DIR)/scan/cells.v \
	  $(CURDIR)/tests/asap7_icg.v $(wildcard $(CURDIR)/tb/models/*.sv) && \
	vvp -n $(OWN_DIR)/scan/scan_shift.vvp +chains=$(OWN_DIR)/scan/chains.txt > $(OWN_DIR)/scan/scan_shift.log 2>&1; \
	grep "^scan_shift:" $(OWN_DIR)/scan/scan_shift.log; \
	if grep -q "^scan_shift: PASS" $(OWN_DIR)/scan/scan_shift.log; then echo "check-scan: PASS"; else echo "check-scan: FAIL"; exit 1; fi

# Insertion delay and skew at every sink
# Seen to fail: a copy of the placed database with a stock tree (638 ps insertion, 168 ps skew at slow), and that copy
# with the 548 sinks below one clock gate hung straight on its output (2,691 ps).
check-clock-latency:
	$(call own_clock_check,clock_latency)

# Slew at every pin of the clock network
# Seen to fail: a copy of the placed database with a stock tree and the 548 sinks below one clock gate hung straight
# on its output (5,011 ps at slow against the Liberty's 320 ps).
check-clock-slew:
	$(call own_clock_check,clock_slew)

# SLVT share, starting utilization and outline
# Seen to fail: a copy of the placed database with two in five LVT cells swapped to their SLVT twins (45.6% SLVT).
check-cells:
	@mkdir -p $(OWN_DIR)/cells
	@MCR_ODB=$(OWN_ODB) MCR_FLOORPLAN_ODB=$(OWN_FLOORPLAN) openroad -no_splash -threads 1 -exit \
	  $(CURDIR)/scripts/cell_mix.tcl > $(OWN_DIR)/cells/cell_mix.log 2>&1; \
	status=$$?; grep "^cell_mix:" $(OWN_DIR)/cells/cell_mix.log; \
	if [ $$status != 0 ]; then echo "check-cells: FAIL"; exit 1; fi; echo "check-cells: PASS"

# Four-state reset simulation of the RTL in Icarus
# Icarus cannot read the RTL's named struct patterns, so Yosys's slang front end elaborates it to plain Verilog first.
check-four-state:
	@mkdir -p $(OWN_DIR)/$(FOUR_STATE_DIR)
	@rm -f $(OWN_DIR)/$(FOUR_STATE_DIR)/four_state.log
	@if [ "$(FOUR_STATE_SOURCE)" = netlist ]; then \
	  test -f $(OWN_NETLIST) || { echo "check-four-state: no netlist $(OWN_NETLIST)"; echo "check-four-state: FAIL"; exit 1; }; \
	  eval "$$($(OWN_KIT))"; \
	  echo "check-four-state: netlist $(OWN_NETLIST), cell models from $$TC_NLDM_LIB_FILES"; \
	  TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func $$TC_NLDM_LIB_FILES; write_verilog -noattr $(OWN_DIR)/$(FOUR_STATE_DIR)/cells.v" && \
	  iverilog -g2012 -o $(OWN_DIR)/$(FOUR_STATE_DIR)/four_state.vvp $(CURDIR)/tests/four_state_tb.sv \
	    $(OWN_NETLIST) $(OWN_DIR)/$(FOUR_STATE_DIR)/cells.v $(CURDIR)/tests/asap7_icg.v $(wildcard $(CURDIR)/tb/models/*.sv); \
	else \
	  echo "check-four-state: RTL $(firstword $(RTL_FILES)) and the rest of its folder"; \
	  TMPDIR=/tmp yosys -q -p "read_verilog -lib $(CURDIR)/tests/asap7_icg.v; \
	    read_verilog -sv -lib $(wildcard $(CURDIR)/tb/models/*.sv); read_slang --top ulysses_mcr $(RTL_FILES); \
	    bwmuxmap; bmuxmap; demuxmap; write_verilog -noattr $(OWN_DIR)/$(FOUR_STATE_DIR)/ulysses_mcr_rtl.v" && \
	  iverilog -g2012 -o $(OWN_DIR)/$(FOUR_STATE_DIR)/four_state.vvp $(CURDIR)/tests/four_state_tb.sv \
	    $(OWN_DIR)/$(FOUR_STATE_DIR)/ulysses_mcr_rtl.v $(CURDIR)/tests/asap7_icg.v $(wildcard $(CURDIR)/tb/models/*.sv); \
	fi && \
	vvp -n $(OWN_DIR)/$(FOUR_STATE_DIR)/four_state.vvp > $(OWN_DIR)/$(FOUR_STATE_DIR)/four_state.log 2>&1; \
	grep "^four_state:" $(OWN_DIR)/$(FOUR_STATE_DIR)/four_state.log; \
	if grep -q "^four_state: PASS" $(OWN_DIR)/$(FOUR_STATE_DIR)/four_state.log; then echo "check-four-state: PASS"; \
	else echo "check-four-state: FAIL"; exit 1; fi

# The same simulation on the routed netlist
check-four-state-netlist:
	@$(MAKE) --no-print-directory check-four-state FOUR_STATE_SOURCE=netlist FOUR_STATE_DIR=four_state_netlist

# Macros and power grid of the ECO revision as in the base: sign-off's frozen check holds the macros only together
# with every other cell, which the ECO moves a few of, and the grid's layers M1, M2 and M5 only together with the
# signal wires that the ECO routes on them
# Seen to fail: a copy of an ECO database with the drop counters' macro moved by one site, and one with one M9 strap
# of VDD taken off.
ECO_START_ODB ?= $(BASE_RESULTS)/6_final.odb
check-frozen-parts:
	@mkdir -p $(OWN_DIR)/frozen
	@MCR_BASE_ODB=$(ECO_START_ODB) MCR_ODB=$(OWN_ODB) openroad -no_splash -threads 1 -exit \
	  $(CURDIR)/scripts/frozen_parts.tcl > $(OWN_DIR)/frozen/frozen_parts.log 2>&1; \
	status=$$?; grep "^frozen_parts:" $(OWN_DIR)/frozen/frozen_parts.log; \
	if [ $$status != 0 ] || ! grep -q "^frozen_parts: PASS" $(OWN_DIR)/frozen/frozen_parts.log; then \
	  echo "check-frozen-parts: FAIL"; exit 1; fi; echo "check-frozen-parts: PASS"

# Every project check, each run even when an earlier one fails
signoff-own:
	@failed=; for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "signoff-own: FAIL$$failed"; exit 1; fi; echo "signoff-own: PASS"

# Both revisions: the sign-off command on the base's routed layout and the project checks on it, then the loopback
# ECO on that layout (signoff-eco). --record writes each run's figures into runs/signoff.csv.
SIGNOFF_THREADS ?= $(NUM_CORES)
# The command stays on a line of its own, without $(MAKE), so that make -n only prints it.
signoff: eco1
	@mkdir -p $(OWN_DIR)
	@signoff run -j $(SIGNOFF_THREADS) signoff/ulysses_mcr.toml --record; echo $$? > $(OWN_DIR)/signoff.status
	@$(MAKE) --no-print-directory signoff-own; echo $$? > $(OWN_DIR)/own.status
	@$(MAKE) --no-print-directory signoff-eco; eco=$$?; \
	command=$$(cat $(OWN_DIR)/signoff.status 2>/dev/null || echo 1); own=$$(cat $(OWN_DIR)/own.status 2>/dev/null || echo 1); \
	echo "signoff: base revision: sign-off command exit $$command, project checks exit $$own"; \
	echo "signoff: ECO revision: exit $$eco (see above)"; \
	[ "$$command" = 0 ] && [ "$$own" = 0 ] && [ "$$eco" = 0 ]

# The ECO revision: patched sources and their synthesis, the stage on the base's routed layout, its sign-off
# configuration, and the project checks on its results (four-state on the patched RTL and on its netlist)
ECO_FUNCTIONAL_RESULTS = $(WORK_HOME)/results/asap7/ulysses_mcr/eco_functional2
ECO_OWN_DIR = $(CURDIR)/build/checks_eco
.PHONY: signoff-eco
signoff-eco:
	@test -f $(BASE_RESULTS)/6_final.gds || $(MAKE) --no-print-directory eco1
	@mkdir -p $(ECO_OWN_DIR)
	$(MAKE) --no-print-directory eco-src
	$(MAKE) --no-print-directory eco-synth
	$(MAKE) --no-print-directory eco-functional
	$(MAKE) --no-print-directory eco-functional-size
	@signoff run -j $(SIGNOFF_THREADS) signoff/ulysses_mcr_eco.toml --record; echo $$? > $(ECO_OWN_DIR)/signoff.status
	@$(MAKE) --no-print-directory signoff-own OWN_RESULTS=$(ECO_FUNCTIONAL_RESULTS) OWN_DIR=$(ECO_OWN_DIR) \
	  OWN_SIGNOFF=$(CURDIR)/build/signoff/ulysses_mcr_eco RTL_FILES="$$(ls $(CURDIR)/$(ECO_SRC)/rtl/*.sv | tr '\n' ' ')" \
	  OWN_CHECKS="$(OWN_CHECKS) check-frozen-parts"; own=$$?; \
	command=$$(cat $(ECO_OWN_DIR)/signoff.status 2>/dev/null || echo 1); \
	echo "signoff-eco: sign-off command exit $$command, project checks exit $$own"; \
	[ "$$command" = 0 ] && [ $$own = 0 ]

# Sources of the loopback ECO: a copy of the base sources with eco/*.patch applied, which fails on any hunk
# that does not apply exactly, and a design description that points the bench at the copy.
# Run the patched bench with: signoff run signoff/ulysses_mcr.toml -D design=build/eco/design.json --only bench
# The description can hold twelve runs, so the patched one runs test=loopback in place of random seed 4.
ECO_SRC = build/eco/src
ECO_PATCHES = doc rtl model tb design

.PHONY: eco-src
eco-src:
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	cp -r rtl model tb doc design.json $(ECO_SRC)/
	@set -e; for name in $(ECO_PATCHES); do \
	  echo "eco-src: applying eco/$$name.patch"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) -i $(CURDIR)/eco/$$name.patch \
	    || { echo "eco-src: eco/$$name.patch does not apply"; exit 1; }; \
	done
	sed -E 's#"(rtl|model|tb|doc)/#"$(ECO_SRC)/\1/#' $(ECO_SRC)/design.json > build/eco/design.json
	@echo "eco-src: sources in $(ECO_SRC), design description build/eco/design.json"

# Synthesis of the patched RTL in a work folder of its own, the same way as the flow's, for the ECO's reference
# netlist (build/eco/1_synth.v) that equivalence and sign-off compare the patched layout with
# ECO_BASE_REV names the revision whose RTL the base layout was built from (a78f306 for r14, whose credit bank is
# older than the present one).
ECO_BASE_REV ?= HEAD
ECO_WORK_HOME = $(CURDIR)/build/eco/flow
ECO_SYNTH_SRC = $(CURDIR)/build/eco/synth_src

.PHONY: eco-synth
eco-synth:
	@rm -rf $(ECO_SYNTH_SRC) $(ECO_WORK_HOME) && mkdir -p $(ECO_SYNTH_SRC)
	git archive $(ECO_BASE_REV) rtl | tar -x -C $(ECO_SYNTH_SRC)
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SYNTH_SRC) -i $(CURDIR)/eco/rtl.patch
	$(MAKE) --no-print-directory WORK_HOME=$(ECO_WORK_HOME) RTL_FILES="$$(ls $(ECO_SYNTH_SRC)/rtl/*.sv | tr '\n' ' ')" synth
	cp $(ECO_WORK_HOME)/results/asap7/ulysses_mcr/base/1_2_yosys.v build/eco/1_synth.v
	@echo "eco-synth: patched RTL of $(ECO_BASE_REV) in build/eco/1_synth.v"

# Cut points for the loopback suppression on the base's routed layout at the slow corner: slack, arrival, loads and
# their place at each net or pin that a form of the change could gate (runs record Loopback ECO on the signed-off
# base). It reads sign-off's extraction when sign-off read this very database, and the flow's otherwise.
CUT_POINTS_LOG = $(CURDIR)/build/eco/cut_points.log
.PHONY: eco-cut-points
eco-cut-points:
	@mkdir -p $(dir $(CUT_POINTS_LOG))
	@eval "$$($(VIEWS_KIT))"; hash=$$(sha256sum $(BASE_RESULTS)/6_final.odb | cut -c1-64); \
	spef=$(CURDIR)/build/signoff/ulysses_mcr/parasitics/SS.spef; \
	if [ -f $$spef ] && grep -q $$hash $(CURDIR)/build/signoff/ulysses_mcr/report.json 2>/dev/null; then \
	  echo "eco-cut-points: sign-off's extraction, $$spef"; \
	else \
	  spef=$(BASE_RESULTS)/6_final.spef; echo "eco-cut-points: the flow's extraction, $$spef"; \
	fi; \
	MCR_ROOT=$(CURDIR) MCR_CORNER=SS MCR_MODE=func MCR_ODB=$(BASE_RESULTS)/6_final.odb MCR_SPEF=$$spef \
	  MCR_LIBS="$$WC_NLDM_LIB_FILES $$ADDITIONAL_LIBS" openroad -no_splash -threads 4 -exit \
	  $(CURDIR)/scripts/eco_cut_points.tcl > $(CUT_POINTS_LOG) 2>&1 || { tail -5 $(CUT_POINTS_LOG); exit 1; }; \
	grep "^cut_points:" $(CUT_POINTS_LOG)
	@grep -q "^cut_points: done" $(CUT_POINTS_LOG) || { echo "eco-cut-points: the measurement did not finish"; exit 1; }

# Loopback suppression ECO on the base variant's routed database (flow/scripts/eco_functional.tcl), in the
# variant eco_functional, then the flow's final report and GDS on its result
# ECO_SWAPS caps the threshold swaps on its failing paths (the ECO may change at most 300 existing cells in all).
ECO_SWAPS ?= 300
.PHONY: eco-functional
eco-functional:
	$(call eco_round,eco_functional,$(BASE_VARIANT),eco_route_drc.rpt,MCR_ECO_SWAPS=$(ECO_SWAPS),eco_functional)

# A second round on the loopback ECO's routed layout sizes cells up on the setup paths that still miss, timed with
# the functional constraints (the flow's own hold consume_credit's paths 100 ps under the clock) and without
# buffers, so that the ECO keeps within its 150 gates. Run r19f missed by 14.9 ps after routing on the flow's
# extraction, behind weak base cells on the credit bank's read-ahead path.
# The round sizes for 30 ps of setup margin, since routing and sign-off's extraction took about 19 ps from its
# placed slack in r19f2 (+10.0 ps placed, -8.7 ps in sign-off, sized for the default margin of 5 ps).
ECO_SIZE_SETTINGS = MCR_ECO_RESIZE=1 MCR_ECO_SIZE_ONLY=1 MCR_ECO_SETUP_MARGIN=30 MCR_SDC=$(CURDIR)/constraints/func.sdc
.PHONY: eco-functional-size
eco-functional-size:
	$(call eco_round,eco_functional2,eco_functional,eco_route_drc.rpt,$(ECO_SIZE_SETTINGS))
