# Line and branch coverage of the bench at both levels

.PHONY: coverage-top coverage-tile

coverage-top:
	signoff run signoff/rgf_top.toml -j 4 --only coverage --out $(SIGNOFF_OUT)/coverage-top

coverage-tile:
	signoff run signoff/rgf_tile.toml -j 4 --only coverage --out $(SIGNOFF_OUT)/coverage-tile

CI_TARGETS += coverage-top coverage-tile
