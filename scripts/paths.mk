# Worst paths and hold buffers of the routed design, for leakage recovery

PATHS_DB ?= $(BUILD)/6_final.odb
PATHS_SPEF ?= build/signoff/$(LEVEL)/parasitics
PATHS_WORK ?= $(BUILD)/paths
PATHS_REPORT ?= $(BUILD)/reports/paths_report.txt

.PHONY: paths_report

# One session for each corner and mode, since the timer mixes corners that are loaded together, then a last
# one that reads their results and the database alone.
paths_report:
	@mkdir -p $(PATHS_WORK) $(dir $(PATHS_REPORT))
	@rm -f $(PATHS_WORK)/*.paths $(PATHS_REPORT)
	@for session in setup_func hold_func hold_shift summary; do \
		PATHS_SESSION=$$session PATHS_DB=$(PATHS_DB) PATHS_SPEF=$(PATHS_SPEF) PATHS_WORK=$(PATHS_WORK) \
			PATHS_REPORT=$(PATHS_REPORT) $(LAYOUT) scripts/paths_report.tcl > $(PATHS_WORK)/$$session.log 2>&1 \
			|| { tail -n 20 $(PATHS_WORK)/$$session.log; echo "paths_report: session $$session failed, log in $(PATHS_WORK)/$$session.log"; exit 1; }; \
		grep '^paths_report' $(PATHS_WORK)/$$session.log; \
	done
	@test -s $(PATHS_REPORT) || { echo "paths_report: no report $(PATHS_REPORT)"; exit 1; }
