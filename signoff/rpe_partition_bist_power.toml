include = "signoff/rpe_partition.toml"

# the bist run as the power workload, for its figure beside the workload run's
[power]
workload = "test=bist"
