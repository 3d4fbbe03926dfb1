include = ["signoff/shunde_erm.limits.toml", "signoff/shunde_erm.common.toml"]
design = "design.json"

[vars]
level = "shunde_erm"
