include = ["signoff/alic_lp.toml"]

# release 1.2 with the activity of a block that is adapting, for its power alone (--only power)
[power]
workload = "+test=adaptation"
