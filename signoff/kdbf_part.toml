include = ["signoff/kdbf_part.limits.toml", "signoff/kdbf_part.function.toml", "signoff/kdbf_part.timing.toml", "signoff/kdbf_part.layout.toml"]
