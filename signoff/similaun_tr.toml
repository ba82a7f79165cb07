include = ["signoff/similaun_tr.common.toml"]

# the chip is checked with the kit's main rules, as at a release of over 10,000 cells; the extra rules on the
# whole die take over an hour
[decks]
extra_rules = false
