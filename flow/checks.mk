# ----------------------------------------------------------------------
# checks.mk    Scan flush and four-state reset checks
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
