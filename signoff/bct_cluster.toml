include = "signoff/bct_cluster.limits.toml"
design = "design.json"

[[macro]]
name = "fakeram7_256x32"
