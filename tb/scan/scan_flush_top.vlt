`verilator_config
hier_block -module "txs_bank"
