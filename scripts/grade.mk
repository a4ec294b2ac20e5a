# The 1 GHz grade's own checks, included by the Makefile. make grade-TARGET
# runs these in the grade's build folder.

# Every own check of the grade, on its finished layouts, its sign-off reports
# and the patched RTL that it implements
GRADE_OWN_CHECKS ?= check-slvt-tile check-slvt-top check-opfile-area check-opfile-exceptions \
  check-scan-tile check-scan-top check-reset-x check-reset-x-netlist check-ir-total check-flat-timing \
  check-floorplan-tile-final check-floorplan-top-final equiv-tile-final equiv-top-final
GRADE_OWN_VARIABLES = TILE_CHECK_STAGE=finish TOP_CHECK_STAGE=finish

own-checks-1ghz: $(TOP_SRC)/applied
	@test -n "$(GRADE)" || { echo "own-checks-1ghz: run it as make grade-own-checks-1ghz"; exit 1; }
	@failed=""; \
	for check in $(GRADE_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(GRADE_OWN_VARIABLES) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks of the 1 GHz grade failed:$$failed"; exit 1; fi; \
	echo "own checks of the 1 GHz grade passed"
.PHONY: own-checks-1ghz

# Table of the grade top's spare groups for doc/spares.rst, from its finish
# DEF
spare-table: $(OUT)/$(TOP)/finish/$(TOP).odb scripts/spare_table.py
	@test -n "$(GRADE)" || { echo "spare-table: run it as make grade-spare-table"; exit 1; }
	@python3 scripts/spare_table.py $(BUILD)/$(TOP)/finish/$(TOP).def spare_ > doc/spares.rst.part
	@mv doc/spares.rst.part doc/spares.rst
	@echo "wrote doc/spares.rst"
.PHONY: spare-table
