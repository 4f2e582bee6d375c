include flow/Makefile.flow
include flow/Makefile.top
include flow/Makefile.checks
include flow/Makefile.views

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
OPENROAD_CHECK = $(OPENROAD) -threads $(CHECK_THREADS) -no_init -no_splash -exit

.PHONY: all ci test function bench-only bank-early top-early bank-floorplan-check check-reports model signoff signoff-bank signoff-top

all: bank-report top-report

# the test command of the README
test: ci

ci: function bank-early top-early bank-floorplan-check check-reports four-state four-state-case abstract-tracks-case

# testbench, coverage, mutants and the lock, on the RTL
function:
	$(SIGNOFF) run signoff/pcache.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/function

bench-only:
	$(SIGNOFF) run signoff/pcache.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench

# constraints and taps of each level before routing
bank-early: $(BANK_BUILD)/8_stitch.odb
	$(SIGNOFF) run signoff/pcache_bank.toml --early $< -j $(SIGNOFF_CORES) --out build/signoff/pcache_bank.early

# the early run loads the bank's early views at all three corners
top-early: $(TOP_BUILD)/1_synth.v bank-early-views
	$(SIGNOFF) run signoff/pcache.toml --early $< -D bank_views=views_early -j $(SIGNOFF_CORES) \
	  --out build/signoff/pcache.early

# the placed bank against the floorplan and scan targets
bank-floorplan-check: $(BANK_BUILD)/8_stitch.odb
	CHECK_ODB=$< CHECK_SETTINGS=Makefile CHECK_SYNC=$(BANK_BUILD)/1_synth.sync $(OPENROAD_CHECK) scripts/check_floorplan.tcl

check-reports:
	THREADS=$(CHECK_THREADS) tests/check_reports.sh

model:
	$(MAKE) -C model

# every level from a clean checkout to GDS, then the sign-off command and the own checks. The top
# is routed against the views of the bank's global-route database while the bank is routed, and
# its ECO stage then repairs it against the finished bank's views; the bank's final report and
# sign-off run beside the top's ECO, fix and finish stages, and the top's final report and own
# checks beside the top's sign-off. A failing report or check does not stop the later ones, and the
# target fails at the end if any failed.
SIGNOFF_SIDE_CORES ?= 4

signoff:
	$(MAKE) bank-grt
	$(MAKE) -j2 bank-gds top-route
	@failed=""; \
	$(MAKE) -k -j2 top-gds signoff-bank || failed="$$failed top-gds/signoff-bank"; \
	$(MAKE) -k -j4 signoff-top top-final-report own-checks own-check-cases \
	  || failed="$$failed signoff-top/top-final-report/own-checks"; \
	$(MAKE) flat-timing flat-timing-case || failed="$$failed flat-timing"; \
	test -z "$$failed" || { echo "failed:$$failed"; exit 1; }

# SIGNOFF_RECORD=--record writes the sign-off figures to runs/signoff.csv, after a change that
# moves them
SIGNOFF_RECORD ?=

# the bank's final report, then its sign-off run, which runs even if the report failed
signoff-bank: $(BANK_BUILD)/final.gds
	@status=0; $(MAKE) bank-final-report || status=1; \
	$(SIGNOFF) run signoff/pcache_bank.toml $(SIGNOFF_RECORD) -j $(SIGNOFF_SIDE_CORES) --out build/signoff/pcache_bank || status=1; \
	exit $$status

# the sign-off run reads the bank's views at all three corners, and the top's stages only SS and FF
signoff-top: $(TOP_BUILD)/final.gds bank-views
	$(SIGNOFF) run signoff/pcache.toml $(SIGNOFF_RECORD) -j $(SIGNOFF_CORES) --out build/signoff/pcache
