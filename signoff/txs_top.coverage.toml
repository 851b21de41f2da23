# coverage exclusions of txs_top, each with the reason that no run can reach the code
