# Settings of the bad case: the slice's targets
set target_utilization 62
set max_plain_channel 12.000
