# Each layout signs off at two grades of the core clock: 125, the specification's 8.0 ns (the default), and 133,
# 7.5 ns. signoff run signoff/kdbf_part.toml -D grade=133 runs the faster one; each grade's design description,
# modes and goals stand in signoff/kdbf_part.GRADE.toml
include = ["signoff/kdbf_part.limits.toml", "signoff/kdbf_part.function.toml", "signoff/kdbf_part.timing.toml",
  "signoff/kdbf_part.layout.toml", "signoff/kdbf_part.$grade.toml"]
name = "kdbf_part-$grade"

[vars]
grade = "125"

# release 1.5's layout, rebuilt from its commit by make release-1.5
[frozen]
start = "build/release-1.5/src/build/kdbf_part/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.6 is laid out afresh and keeps the abstract of release 1.5, which the SoC has integrated"
