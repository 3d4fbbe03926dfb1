include = ["signoff/shunde_erm_1250.limits.toml", "signoff/shunde_erm.common.toml"]
# Made by make from design.json with this grade's period
design = "build/shunde_erm_1250/design.json"

[vars]
level = "shunde_erm_1250"
