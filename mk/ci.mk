# Sign-off groups that CI runs on every landing

SIGNOFF_OUT = build/signoff

.PHONY: function-top function-tile

# Lock, design description, bench and mutants of both levels
function-top:
	signoff run signoff/rgf_top.toml -j 4 --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/function-top

function-tile:
	signoff run signoff/rgf_tile.toml -j 4 --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/function-tile

CI_TARGETS += model-test function-top function-tile

