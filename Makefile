# ----------------------------------------------------------------------
# Makefile    Teal-HXU implementation flow
# ----------------------------------------------------------------------

SHELL     := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
OPENROAD  ?= openroad
YOSYS     ?= yosys
SIGNOFF   ?= signoff
export FLOW_HOME
export TMPDIR := /tmp

PACKAGES  := rtl/hxu_pkg.sv rtl/hxu_aggr_pkg.sv
RTL_FILES := $(PACKAGES) $(filter-out $(PACKAGES),$(sort $(wildcard rtl/*.sv)))

# The partition's own files, so that a change in the top alone leaves its
# build as it is
TOP_UNITS := rtl/hxu_aggr_pkg.sv rtl/hxu_aggr_link.sv rtl/hxu_aggr_west.sv rtl/hxu_aggr_east.sv rtl/hxu_link_station.sv \
             rtl/hxu_ahb_regs.sv rtl/hxu_cfg_cdc.sv rtl/hxu_sts_cdc.sv rtl/hxu_top.sv
HALO_RTL  := $(filter-out $(TOP_UNITS),$(RTL_FILES))
FLOW_LIB  := flow/lib/asap7.tcl flow/lib/openroad.tcl

.PHONY: synth-halo floorplan-halo place-halo abstract-halo check-halo-floorplan early-halo \
        cts-halo route-halo eco-halo swap-halo mend-halo final-halo gds-halo signoff-halo

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------

# A stamp holds the hashes of a stage's inputs and is rewritten only when
# they change, so a file that is touched but not changed rebuilds nothing.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

# ----------------------------------------------------------------------
# Halo partition
# ----------------------------------------------------------------------

HALO       ?= build/hxu_halo
HALO_SETUP := flow/hxu_halo/setup.tcl
# The stages read the functional SDC (which sources the ports' SDC) and
# never the shift-mode one, which only sign-off and the own checks read, so
# a change to the shift constraints rebuilds no stage
HALO_SDC   := constraints/hxu_halo.func.sdc constraints/hxu_halo.ports.sdc
HALO_ENV   := DESIGN=hxu_halo BUILD_DIR=$(HALO)

HALO_SYNTH_IN     := $(HALO_RTL) flow/synth.tcl flow/lib/clock_gate_map.v $(FLOW_LIB) $(HALO_SETUP)
HALO_FLOORPLAN_IN := flow/hxu_halo/floorplan.tcl flow/lib/macros.tcl flow/lib/pins.tcl flow/lib/scan.tcl $(FLOW_LIB) $(HALO_SETUP) $(HALO_SDC)
HALO_PLACE_IN     := flow/hxu_halo/place.tcl flow/lib/macros.tcl flow/lib/scan.tcl $(FLOW_LIB) $(HALO_SETUP) $(HALO_SDC)
HALO_STAGE           := flow/hxu_halo/stage.tcl flow/lib/backend.tcl
HALO_CLOCK_IN        := flow/hxu_halo/clock.tcl $(HALO_STAGE) $(FLOW_LIB) $(HALO_SETUP) $(HALO_SDC)
HALO_GLOBAL_ROUTE_IN := flow/hxu_halo/global_route.tcl $(HALO_STAGE) $(FLOW_LIB) $(HALO_SETUP) $(HALO_SDC)
HALO_ROUTE_IN        := flow/hxu_halo/route.tcl $(HALO_STAGE) $(FLOW_LIB) $(HALO_SETUP)
HALO_ECO_IN          := flow/hxu_halo/eco.tcl flow/hxu_halo/eco_route.tcl flow/lib/eco_route.tcl flow/lib/eco.tcl $(HALO_STAGE) $(FLOW_LIB) $(HALO_SETUP) $(HALO_SDC)
HALO_SWAP_IN         := flow/hxu_halo/swap.tcl flow/lib/swap.tcl flow/lib/eco.tcl $(HALO_STAGE) $(FLOW_LIB) $(HALO_SETUP) $(HALO_SDC)
HALO_MEND_IN         := flow/hxu_halo/mend.tcl flow/lib/mend.tcl flow/lib/eco.tcl $(HALO_STAGE) $(FLOW_LIB) $(HALO_SETUP) $(HALO_SDC)
HALO_FINISH_IN       := flow/hxu_halo/finish.tcl $(HALO_STAGE) $(FLOW_LIB) $(HALO_SETUP) $(HALO_SDC)
HALO_ABSTRACT_IN     := flow/hxu_halo/abstract.tcl $(FLOW_LIB) $(HALO_SETUP) $(HALO_SDC)

$(HALO)/stamps/%: FORCE
	$(call stamp,$(HALO_$(shell echo $* | tr a-z A-Z)_IN))

$(HALO)/synth.v: $(HALO)/stamps/synth
	@mkdir -p $(HALO)/logs $(HALO)/reports
	$(HALO_ENV) RTL_FILES="$(HALO_RTL)" $(YOSYS) -q -l $(HALO)/logs/synth.log -c flow/synth.tcl > /dev/null

$(HALO)/floorplan.odb: $(HALO)/synth.v $(HALO)/stamps/floorplan
	$(HALO_ENV) $(OPENROAD) -no_init -exit flow/hxu_halo/floorplan.tcl > $(HALO)/logs/floorplan.log 2>&1 \
	  || { tail -20 $(HALO)/logs/floorplan.log; exit 1; }

$(HALO)/place.odb: $(HALO)/floorplan.odb $(HALO)/stamps/place
	$(HALO_ENV) $(OPENROAD) -no_init -exit flow/hxu_halo/place.tcl > $(HALO)/logs/place.log 2>&1 \
	  || { tail -20 $(HALO)/logs/place.log; exit 1; }

# One OpenROAD session a stage, each from the database of the one before
define halo_stage
	$(HALO_ENV) $(OPENROAD) -no_init -exit flow/hxu_halo/$(1).tcl > $(HALO)/logs/$(1).log 2>&1 \
	  || { tail -20 $(HALO)/logs/$(1).log; exit 1; }
endef

$(HALO)/cts.odb: $(HALO)/place.odb $(HALO)/stamps/clock
	$(call halo_stage,clock)

$(HALO)/grt.odb: $(HALO)/cts.odb $(HALO)/stamps/global_route
	$(call halo_stage,global_route)

$(HALO)/route.odb: $(HALO)/grt.odb $(HALO)/stamps/route
	$(call halo_stage,route)

# After an ECO stage's edits, its detailed routes, one session each
# (eco_route.tcl), which leaves BUILD/eco.continue while another pass is
# due: four DRC rounds and three reruns after pins without access make at
# most eight passes. Environment, build folder and level.
ECO_PASSES := 8
define eco_passes
	@for pass in $$(seq 1 $(ECO_PASSES)); do \
	  $(1) $(OPENROAD) -no_init -exit flow/$(3)/eco_route.tcl > $(2)/logs/eco_route_$$pass.log 2>&1 \
	    || { tail -20 $(2)/logs/eco_route_$$pass.log; exit 1; }; \
	  [ -e $(2)/eco.continue ] || exit 0; \
	done; \
	echo "ECO route: no result after $(ECO_PASSES) passes"; exit 1
endef

# Timing, slew and DRC repair on the routed block. What its last DRC round
# leaves is reported and goes on to sign-off.
$(HALO)/eco.odb: $(HALO)/route.odb $(HALO)/stamps/eco
	$(call halo_stage,eco)
	$(call eco_passes,$(HALO_ENV),$(HALO),hxu_halo)

# Threshold-voltage swaps for the setup misses that the ECO's route left,
# which keep every wire
$(HALO)/swap.odb: $(HALO)/eco.odb $(HALO)/stamps/swap
	$(call halo_stage,swap)

# Stronger drivers, in free sites of their rows, for the slews that a
# swap cannot mend, with their nets routed again
$(HALO)/mend.odb: $(HALO)/swap.odb $(HALO)/stamps/mend
	$(call halo_stage,mend)

$(HALO)/final.odb: $(HALO)/mend.odb $(HALO)/stamps/finish
	$(call halo_stage,finish)

# ----------------------------------------------------------------------
# Halo stream and abstract
# ----------------------------------------------------------------------

KIT_DIR  := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(KIT_DIR)/lef/fakeregfile_128x64.lef
KIT_GDS  := $(foreach vt,L R SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT  ?= klayout

# KLayout reads the LEF paths of its technology file from the DEF's folder.
# The kit has no layout for the register file, which stays an empty cell.
# The stream's dates are cleared, so that an unchanged database streams to
# the same file, which sign-off's levels check matches by its hash.
$(HALO)/final.gds: $(HALO)/final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_DIR)/KLayout/asap7.lyt \
	  --output $(HALO)/klayout.lyt --reference-dir $(HALO) --lef-files $(KIT_LEFS)
	GDS_ALLOW_EMPTY='fakeregfile_128x64' $(KLAYOUT) -zz -rd design_name=hxu_halo \
	  -rd in_def=$(HALO)/final.def -rd in_files="$(KIT_GDS)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(HALO)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(HALO)/logs/gds.log 2>&1 \
	  || { tail -20 $(HALO)/logs/gds.log; rm -f $@; exit 1; }
	python3 scripts/gds_zero_dates.py $@ >> $(HALO)/logs/gds.log 2>&1 || { tail -5 $(HALO)/logs/gds.log; rm -f $@; exit 1; }

$(HALO)/reports/layout.png: $(HALO)/final.gds
	$(KLAYOUT) -zz -r scripts/layout_png.py -rd def=$(HALO)/final.def -rd lefs="$(KIT_LEFS)" \
	  -rd layers="M2 M3 M4 M5" -rd png=$@

$(HALO)/abstract/hxu_halo.lef: $(HALO)/final.odb $(HALO)/stamps/abstract
	@mkdir -p $(HALO)/abstract
	for corner in slow fast typical; do \
	  $(HALO_ENV) CORNER=$$corner $(OPENROAD) -no_init -exit flow/hxu_halo/abstract.tcl \
	    > $(HALO)/logs/abstract_$$corner.log 2>&1 || { tail -20 $(HALO)/logs/abstract_$$corner.log; exit 1; }; \
	done

synth-halo: $(HALO)/synth.v
	@cat $(HALO)/reports/synth_cells.txt

floorplan-halo: $(HALO)/floorplan.odb

place-halo: $(HALO)/place.odb
	@cat $(HALO)/reports/place.summary.txt

abstract-halo: $(HALO)/abstract/hxu_halo.lef

check-halo-floorplan: $(HALO)/place.odb
	$(HALO_ENV) DATABASE=$(HALO)/place.odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

early-halo: $(HALO)/place.odb
	$(SIGNOFF) run signoff/hxu_halo.toml --early $(HALO)/place.odb

# Views of the placed or globally routed partition, for the top before
# the partition is routed. The placed views have no clock tree, so their
# clock pin carries every register's load: the top's clock tree built on
# them put the partition pins at 2,137 ps. The top's clock tree needs the
# views of the globally routed block at least.
$(HALO)/abstract_place/hxu_halo.lef: $(HALO)/place.odb $(HALO)/stamps/abstract
$(HALO)/abstract_grt/hxu_halo.lef: $(HALO)/grt.odb $(HALO)/stamps/abstract
$(HALO)/abstract_place/hxu_halo.lef $(HALO)/abstract_grt/hxu_halo.lef:
	@mkdir -p $(@D)
	stage=$(patsubst abstract_%,%,$(notdir $(@D))); \
	for corner in slow fast typical; do \
	  $(HALO_ENV) ABSTRACT_STAGE=$$stage CORNER=$$corner $(OPENROAD) -no_init -exit flow/hxu_halo/abstract.tcl \
	    > $(HALO)/logs/abstract_$${stage}_$$corner.log 2>&1 || { tail -20 $(HALO)/logs/abstract_$${stage}_$$corner.log; exit 1; }; \
	done

.PHONY: abstract-halo-place abstract-halo-grt
abstract-halo-place: $(HALO)/abstract_place/hxu_halo.lef
abstract-halo-grt: $(HALO)/abstract_grt/hxu_halo.lef

cts-halo: $(HALO)/cts.odb
	@cat $(HALO)/reports/cts.summary.txt

route-halo: $(HALO)/route.odb
	@cat $(HALO)/reports/grt.summary.txt

eco-halo: $(HALO)/eco.odb
	@cat $(HALO)/reports/eco.before_after.txt

swap-halo: $(HALO)/swap.odb
	@cat $(HALO)/reports/swap.before_after.txt

mend-halo: $(HALO)/mend.odb
	@cat $(HALO)/reports/mend.before_after.txt

final-halo: $(HALO)/final.odb
	@cat $(HALO)/reports/final.summary.txt

gds-halo: $(HALO)/final.gds $(HALO)/reports/layout.png

signoff-halo: $(HALO)/final.gds
	$(SIGNOFF) run signoff/hxu_halo.toml

# ----------------------------------------------------------------------
# Protocol models (outside CI, about five minutes)
# ----------------------------------------------------------------------

.PHONY: model
model:
	$(MAKE) -C model model

# ----------------------------------------------------------------------
# Placed-database gate
# ----------------------------------------------------------------------

.PHONY: check-halo-placed
# One session a mode, since each mode's SDC replaces the other's clocks and
# case analysis
check-halo-placed: $(HALO)/place.odb
	$(HALO_ENV) DATABASE=$(HALO)/place.odb SDC=constraints/hxu_halo.func.sdc \
	  $(OPENROAD) -no_init -exit scripts/check_placed.tcl
	$(HALO_ENV) DATABASE=$(HALO)/place.odb SDC=constraints/hxu_halo.shift.sdc \
	  $(OPENROAD) -no_init -exit scripts/check_placed.tcl

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

.PHONY: ci
ci:
	scripts/ci.sh

# ----------------------------------------------------------------------
# Cluster top
# ----------------------------------------------------------------------

include flow/hxu_top/top.mk

# ----------------------------------------------------------------------
# Own checks: flat timing, physical targets, scan flush, four-state reset
# ----------------------------------------------------------------------

include flow/signoff_checks.mk
include flow/checks.mk

# ----------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------

# Every level to GDS, sign-off on each, then the own checks. Each step
# runs whatever the one before gave, and the target fails if any did.
SIGNOFF_STEPS := signoff-halo abstract-halo signoff-top four-state scan-flush-halo scan-flush-top \
                 check-physical-halo check-physical-top check-port-buffers flat-timing

.PHONY: signoff
signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi
