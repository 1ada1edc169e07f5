include = ["signoff/kdbf_part.limits.toml", "signoff/kdbf_part.function.toml", "signoff/kdbf_part.timing.toml", "signoff/kdbf_part.layout.toml"]

# release 1.2 is laid out afresh with spare cells, and keeps the abstract that the SoC has integrated: its ports, pins,
# pin order and outline equal those of release 1.1's final layout, which `make release-1.1` rebuilds from the
# repository's history
[frozen]
start = "build/release-1.1/src/build/kdbf_part/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
