# coverage exclusions of txs_bank, each with the reason that no run can reach the code
