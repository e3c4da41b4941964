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

RTL_FILES := rtl/hxu_pkg.sv $(filter-out rtl/hxu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_LIB  := flow/lib/asap7.tcl flow/lib/openroad.tcl

.PHONY: synth-halo floorplan-halo place-halo abstract-halo check-halo-floorplan early-halo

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

HALO       := build/hxu_halo
HALO_SETUP := flow/hxu_halo/setup.tcl
HALO_SDC   := constraints/hxu_halo.func.sdc constraints/hxu_halo.shift.sdc constraints/hxu_halo.ports.sdc
HALO_ENV   := DESIGN=hxu_halo BUILD_DIR=$(HALO)

HALO_SYNTH_IN     := $(RTL_FILES) flow/synth.tcl flow/lib/clock_gate_map.v $(FLOW_LIB) $(HALO_SETUP)
HALO_FLOORPLAN_IN := flow/hxu_halo/floorplan.tcl flow/lib/macros.tcl flow/lib/pins.tcl flow/lib/scan.tcl $(FLOW_LIB) $(HALO_SETUP) $(HALO_SDC)
HALO_PLACE_IN     := flow/hxu_halo/place.tcl flow/lib/macros.tcl flow/lib/scan.tcl $(FLOW_LIB) $(HALO_SETUP) $(HALO_SDC)
HALO_ABSTRACT_IN  := flow/hxu_halo/abstract.tcl $(FLOW_LIB) $(HALO_SETUP) $(HALO_SDC)

$(HALO)/stamps/%: FORCE
	$(call stamp,$(HALO_$(shell echo $* | tr a-z A-Z)_IN))

$(HALO)/synth.v: $(HALO)/stamps/synth
	@mkdir -p $(HALO)/logs $(HALO)/reports
	$(HALO_ENV) RTL_FILES="$(RTL_FILES)" $(YOSYS) -q -l $(HALO)/logs/synth.log -c flow/synth.tcl > /dev/null

$(HALO)/floorplan.odb: $(HALO)/synth.v $(HALO)/stamps/floorplan
	$(HALO_ENV) $(OPENROAD) -no_init -exit flow/hxu_halo/floorplan.tcl > $(HALO)/logs/floorplan.log 2>&1 \
	  || { tail -20 $(HALO)/logs/floorplan.log; exit 1; }

$(HALO)/place.odb: $(HALO)/floorplan.odb $(HALO)/stamps/place
	$(HALO_ENV) $(OPENROAD) -no_init -exit flow/hxu_halo/place.tcl > $(HALO)/logs/place.log 2>&1 \
	  || { tail -20 $(HALO)/logs/place.log; exit 1; }

$(HALO)/abstract/hxu_halo.lef: $(HALO)/place.odb $(HALO)/stamps/abstract
	@mkdir -p $(HALO)/abstract
	for corner in slow fast; do \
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
check-halo-placed: $(HALO)/place.odb
	$(HALO_ENV) DATABASE=$(HALO)/place.odb SDC="constraints/hxu_halo.func.sdc constraints/hxu_halo.shift.sdc" \
	  $(OPENROAD) -no_init -exit scripts/check_placed.tcl
