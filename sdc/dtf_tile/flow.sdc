set tile_period 1176
source sdc/dtf_tile/clock.sdc

# Scan control stays free here, so that the flow also repairs the shift paths. The modes hold it by case analysis.

source sdc/dtf_tile/drive.sdc
source sdc/dtf_tile/ports.sdc
