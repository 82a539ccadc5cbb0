# Speed grade 1.12 GHz

set core_period 892.857
