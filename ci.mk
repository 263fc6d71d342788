# Continuous integration: "make ci", the README's test command
#
# Function checks of both levels, the random-stall run on the RTL, the tile's
# flow through scan stitching after the first global placement with its
# floorplan and scan check, equivalence of that netlist with the RTL, and the
# early sign-off run of both levels at both speed grades (the top on its
# synthesized netlist, which reads the routed tile's views). The 1.25 GHz
# configurations' lock, design and bench checks run too.

CI := $(BUILD)/ci
TILE_CI_STAGE := scan_stitch

.PHONY: ci ci-function ci-stall-run ci-flow ci-equiv ci-early

ci: ci-function ci-stall-run ci-flow ci-equiv ci-early

ci-function:
	signoff run signoff/gce_tile.toml --only lock,design,bench,coverage,mutants --out $(CI)/gce_tile_function
	signoff run signoff/gce_top.toml --only lock,design,bench,coverage,mutants --out $(CI)/gce_top_function
	signoff run signoff/gce_tile_1250.toml --only lock,design,bench --out $(CI)/gce_tile_1250_function
	signoff run signoff/gce_top_1250.toml --only lock,design,bench --out $(CI)/gce_top_1250_function

ci-stall-run:
	$(MAKE) check-stall-run

ci-flow:
	$(MAKE) gce_tile-$(TILE_CI_STAGE)
	$(MAKE) gce_tile-check CHECK_STAGE=$(TILE_CI_STAGE)

# Unzipped slow-corner libraries for the equivalence check
$(CI)/lib/stamp: $(SS_LIBS)
	@mkdir -p $(@D)
	@for lib in $^; do zcat -f $$lib > $(@D)/$$(basename $$lib .gz); done
	@touch $@

ci-equiv: ci-flow $(CI)/lib/stamp
	tools/equiv.sh gce_tile $(BUILD)/gce_tile/$(TILE_CI_STAGE).v $(CI)/equiv_gce_tile $(CI)/lib $(gce_tile_RTL)

ci-early: ci-flow
	signoff run signoff/gce_tile.toml --early $(BUILD)/gce_tile/$(TILE_CI_STAGE).def --out $(CI)/gce_tile_early
	$(MAKE) gce_tile-views gce_top-synth
	signoff run signoff/gce_top.toml --early $(BUILD)/gce_top/synth.v --out $(CI)/gce_top_early
	signoff run signoff/gce_tile_1250.toml --early $(BUILD)/gce_tile/$(TILE_CI_STAGE).def --out $(CI)/gce_tile_1250_early
	signoff run signoff/gce_top_1250.toml --early $(BUILD)/gce_top/synth.v --out $(CI)/gce_top_1250_early
