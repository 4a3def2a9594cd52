`verilator_config

// Keep one model of the partition for all four instances, which cuts the build time.
no_inline -module "tdu_rx"
