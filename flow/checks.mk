# ----------------------------------------------------------------------
# checks.mk    Scan flush, reset, parser and port-buffer checks
# ----------------------------------------------------------------------

.PHONY: scan-flush-halo scan-flush-top four-state

CHECKS ?= build/checks

# The routed partition netlist once it exists, else the placed one. The
# top's flush runs it in every instance of the top database, which
# signoff_checks.mk chooses alike.
NETLIST ?= $(firstword $(wildcard $(HALO)/final.v) $(HALO)/place.v)

scan-flush-halo:
	@echo "partition netlist $(NETLIST)"
	scripts/scan_flush --out $(CHECKS)/scan_flush_halo $(NETLIST)

scan-flush-top:
	@echo "top database $(TOP_DATABASE), partition netlist $(NETLIST)"
	scripts/scan_flush --out $(CHECKS)/scan_flush_top --partition $(NETLIST) $(TOP_DATABASE)

four-state:
	scripts/four_state_reset --out $(CHECKS)/four_state

# ----------------------------------------------------------------------
# ECO report parser
# ----------------------------------------------------------------------

# The DRC report parser of the ECO stage must read a good report and
# refuse a truncated or garbled one, and its state reader must read a good
# state file and refuse one with an unparsed line or a missing key
.PHONY: check-eco-parser
check-eco-parser:
	@mkdir -p $(CHECKS)
	@status=0; \
	for case in drc_sources:read drc_truncated:refused drc_garbled:refused \
	            state_good:read state_unparsed:refused state_nokey:refused; do \
	  name=$${case%%:*}; expected=$${case##*:}; \
	  case $$name in \
	    drc_*)   file=tests/cases/eco_$$name.rpt; reader=read_drc_report ;; \
	    state_*) file=tests/cases/eco_$$name.txt; reader=read_eco_state ;; \
	  esac; \
	  if $(OPENROAD) -no_init -exit /dev/stdin > $(CHECKS)/eco_parser_$$name.log 2>&1 \
	       <<< "source flow/lib/eco.tcl; puts \"entries [llength [$$reader $$file]]\""; \
	  then result=read; else result=refused; fi; \
	  if [ $$result = $$expected ]; then verdict=PASS; else verdict=FAIL; status=1; fi; \
	  echo "$$verdict  $$file $$result, expected $$expected"; \
	done; \
	exit $$status

# ----------------------------------------------------------------------
# GDS dates
# ----------------------------------------------------------------------

# The date clearing of both streams must clear exactly the dates of a good
# stream and refuse, unchanged, one cut off, one without ENDLIB and one
# with a short date record
.PHONY: check-gds-dates
check-gds-dates:
	@rm -rf $(CHECKS)/gds_dates && mkdir -p $(CHECKS)/gds_dates
	@python3 tests/cases/gds_dates_cases.py $(CHECKS)/gds_dates
	@status=0; dir=$(CHECKS)/gds_dates; \
	for case in good:cleared truncated:refused noendlib:refused shortdate:refused; do \
	  name=$${case%%:*}; expected=$${case##*:}; \
	  cp $$dir/$$name.gds $$dir/$$name.before; \
	  if python3 scripts/gds_zero_dates.py $$dir/$$name.gds > $$dir/$$name.log 2>&1; then \
	    if cmp -s $$dir/$$name.gds $$dir/$$name.expected; then result=cleared; else result=wrong; fi; \
	  elif cmp -s $$dir/$$name.gds $$dir/$$name.before; then result=refused; else result=altered; fi; \
	  if [ $$result = $$expected ]; then verdict=PASS; else verdict=FAIL; status=1; fi; \
	  echo "$$verdict  $$name.gds $$result, expected $$expected"; \
	done; \
	exit $$status

# ----------------------------------------------------------------------
# Port buffers behind the partitions' pins
# ----------------------------------------------------------------------

# Sign-off counts a partition's pin as logic. Each top port that reaches
# partition pins must meet only buffers at the top, and only buffers
# behind those pins inside the partition.
.PHONY: check-port-buffers check-port-buffers-cases
check-port-buffers:
	python3 scripts/port_buffers.py --top $(TOP)/final/hxu_top.v --partition $(HALO)/final.v

# The check must pass good netlists and fail top logic on a port, logic
# behind a partition's pin, an unparsed statement and a top without a
# partition
check-port-buffers-cases:
	@rm -rf $(CHECKS)/port_buffers && python3 tests/cases/port_buffers_cases.py $(CHECKS)/port_buffers
	@status=0; dir=$(CHECKS)/port_buffers; \
	for case in top_good,halo_good:pass top_logic,halo_good:fail top_good,halo_logic:fail \
	            top_garbled,halo_good:fail top_nopartition,halo_good:fail; do \
	  pair=$${case%%:*}; expected=$${case##*:}; top=$${pair%%,*}; halo=$${pair##*,}; \
	  if python3 scripts/port_buffers.py --top $$dir/$$top.v --partition $$dir/$$halo.v > /dev/null; \
	  then result=pass; else result=fail; fi; \
	  if [ $$result = $$expected ]; then verdict=PASS; else verdict=FAIL; status=1; fi; \
	  echo "$$verdict  $$top with $$halo: $$result, expected $$expected"; \
	done; \
	exit $$status
