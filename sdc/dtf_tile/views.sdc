set tile_period 1176
source sdc/dtf_tile/clock.sdc
source sdc/dtf_tile/ports.sdc
