include = ["signoff/alic.limits.toml"]

# release 1.2, power recovery: power of the workload run at SS
[[goal]]
figure = "power_mw"
max = 60.0
