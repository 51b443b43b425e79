# Partition constraints that cut timing through the clock gates

source sdc/channel_group_func.sdc

# Disable the clock gates, which leaves the flops behind them unclocked
set_disable_timing [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp*"]
