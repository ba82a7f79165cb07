include = ["signoff/similaun_tr.common.toml"]

# the kit's full deck, its extra rules too, run once on the chip at release (runs/release_1_0.rst)
[decks]
extra_rules = true
