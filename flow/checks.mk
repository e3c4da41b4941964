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
# refuse a truncated or garbled one
.PHONY: check-eco-parser
check-eco-parser:
	@mkdir -p $(CHECKS)
	@status=0; \
	for case in sources:read truncated:refused garbled:refused; do \
	  name=$${case%%:*}; expected=$${case##*:}; \
	  if $(OPENROAD) -no_init -exit /dev/stdin > $(CHECKS)/eco_parser_$$name.log 2>&1 \
	       <<< "source flow/lib/eco.tcl; puts \"violations [llength [read_drc_report tests/cases/eco_drc_$$name.rpt]]\""; \
	  then result=read; else result=refused; fi; \
	  if [ $$result = $$expected ]; then verdict=PASS; else verdict=FAIL; status=1; fi; \
	  echo "$$verdict  eco_drc_$$name.rpt $$result, expected $$expected"; \
	done; \
	exit $$status
