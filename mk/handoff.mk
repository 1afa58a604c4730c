# Hand-off views of both levels for chip integration

HANDOFF := build/handoff
HANDOFF_BANK_SDC := ere_bank_func.sdc ere_bank_shift.sdc ere_common.sdc
HANDOFF_TOP_SDC := ere_func.sdc ere_shift.sdc ere_common.sdc ere_crossings.sdc ere_chains.sdc

.PHONY: handoff count-cells

# The record runs rewrite runs/signoff.csv before the hand-off, so that file
# alone does not mark the checkout as changed.

# One level's views: $(1) level, $(2) layout folder, $(3) abstract folder,
# $(4) its constraint files. The SPEF is the one that the level's sign-off
# run extracted and timed. The kit's extraction rules have one corner, so
# SS, TT and FF were all timed with it.
define handoff_level
	mkdir -p $(addprefix $(HANDOFF)/$(1)/,gds lef lib netlist spef sdc signoff)
	cp $(2)/final.gds $(HANDOFF)/$(1)/gds/$(1).gds
	cp $(3)/$(1).lef $(HANDOFF)/$(1)/lef/
	cp $(addprefix $(3)/$(1)_,slow.lib typical.lib fast.lib) $(HANDOFF)/$(1)/lib/
	cp $(2)/final.v $(HANDOFF)/$(1)/netlist/$(1).v
	cp build/signoff/$(1)/parasitics/SS.spef $(HANDOFF)/$(1)/spef/$(1).spef
	cp $(addprefix constraints/,$(4)) $(HANDOFF)/$(1)/sdc/
	cp signoff/$(1).toml signoff/$(1).limits.toml $(HANDOFF)/$(1)/signoff/
endef

handoff: $(BANK_PNR)/final.odb $(TOP_PNR)/final.odb $(BANK_VIEW_FILES) $(TOP_VIEW_FILES) $(CELLS_DIR)/approved.txt
	@for level in ere_bank ere; do \
	  test -f build/signoff/$$level/parasitics/SS.spef || { echo "handoff: no parasitics of $$level; run its sign-off first"; exit 1; }; \
	done
	rm -rf $(HANDOFF)
	$(call handoff_level,ere_bank,$(BANK_PNR),$(BANK_VIEWS),$(HANDOFF_BANK_SDC))
	$(call handoff_level,ere,$(TOP_PNR),$(TOP_VIEWS),$(HANDOFF_TOP_SDC))
	cp signoff/ere_bumps.toml $(HANDOFF)/ere/signoff/
	mkdir -p $(HANDOFF)/cells
	cp $(CELLS_DIR)/approved.txt $(CELLS_DIR)/cells.tsv flow/cells/cell_list.py $(HANDOFF)/cells/
	@commit=$$(git rev-parse HEAD); \
	  test -z "$$(git status --porcelain --untracked-files=no -- . ':!runs/signoff.csv')" || commit="$$commit with uncommitted changes"; \
	  cd $(HANDOFF) && { \
	    echo "# Hand-off views of ere and ere_bank from commit $$commit"; \
	    echo "# bytes, sha256, file"; \
	    find . -type f ! -path ./MANIFEST.txt | sort | while read -r file; do \
	      printf '%12d  %s  %s\n' "$$(stat -c %s "$$file")" "$$(sha256sum < "$$file" | cut -d' ' -f1)" "$${file#./}"; \
	    done; } > MANIFEST.txt
	@echo "handoff: $$(($$(wc -l < $(HANDOFF)/MANIFEST.txt) - 2)) files in $(HANDOFF), listed in $(HANDOFF)/MANIFEST.txt"

# Instances of each final database by class, as placed
count-cells: $(BANK_PNR)/final.odb $(TOP_PNR)/final.odb
	COUNT_DB=$(BANK_PNR)/final.odb openroad -exit -no_init flow/scripts/count_cells.tcl
	COUNT_DB=$(TOP_PNR)/final.odb openroad -exit -no_init flow/scripts/count_cells.tcl
