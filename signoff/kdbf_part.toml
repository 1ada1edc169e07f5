include = ["signoff/kdbf_part.limits.toml", "signoff/kdbf_part.function.toml", "signoff/kdbf_part.timing.toml", "signoff/kdbf_part.layout.toml"]

# release 1.3's layout, rebuilt from its commit by make release-1.3
[frozen]
start = "build/release-1.3/src/build/kdbf_part/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.4 is laid out afresh and keeps the abstract of release 1.3, which the SoC has integrated"

[[goal]]
figure = "power_mw"          # 10% under release 1.3's 36.14 mW
max = 32.5

[[goal]]
figure = "workload_ns"       # release 1.3's workload
max = 1002332
