include = ["signoff/kdbf.limits.toml", "signoff/kdbf.function.toml", "signoff/kdbf.timing.toml", "signoff/kdbf.layout.toml",
  "signoff/kdbf.125.toml"]
name = "kdbf-extra"

[vars]
grade = "125"

# a variant of the top's sign-off that runs the kit's whole DRC deck, extra rules included;
# its files and macros are those of signoff/kdbf.toml. Run as:
#   signoff run signoff/kdbf-extra.toml --only drc --out build/signoff/kdbf-extra
[decks]
extra_rules = true
