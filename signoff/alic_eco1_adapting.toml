include = ["signoff/alic_eco1.toml"]

# release 1.1 with the activity of a block that is adapting, for its power alone (--only power)
[power]
workload = "+test=adaptation"
