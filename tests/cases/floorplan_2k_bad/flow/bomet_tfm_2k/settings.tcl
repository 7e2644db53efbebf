set pair_channel 40.0
set north_band 200.00
set adc_ring 30.0
