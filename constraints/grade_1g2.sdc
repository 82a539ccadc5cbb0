# Speed grade 1.2 GHz

set core_period 833.3
