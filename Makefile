# Ulysses-MCR build

FLOW_HOME ?= /opt/orfs/flow
WORK_HOME ?= $(CURDIR)/build/flow
NUM_CORES ?= 8
RTL_FILES ?= $(sort $(wildcard $(CURDIR)/rtl/*.sv))

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line.
# DFFHQx4 and DFFLQx4 have no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

ORFS = $(MAKE) -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(WORK_HOME) \
  NUM_CORES=$(NUM_CORES) \
  MCR_ROOT=$(CURDIR) \
  MCR_RTL="$(RTL_FILES)" \
  DONT_USE_CELLS="$(DONT_USE)"

RESULTS = $(WORK_HOME)/results/asap7/ulysses_mcr/base

.PHONY: synth floorplan place cts route final ci-place check-floorplan layout-image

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
	$(ORFS) final

ci-place:
	$(ORFS) $(RESULTS)/3_3_place_gp.odb
	$(MAKE) check-floorplan

check-floorplan:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_floorplan.tcl MCR_ODB=$(RESULTS)/3_3_place_gp.odb

layout-image:
	$(ORFS) 3_place.odb.def
	klayout -zz -r $(CURDIR)/flow/scripts/save_layout.py -rd def_file=$(RESULTS)/3_place.odb.def \
	  -rd image_file=$(WORK_HOME)/placed.png \
	  -rd lefs_list="$$($(ORFS) --no-print-directory print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: //')"
