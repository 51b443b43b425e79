# Partition constraints naming a port of the top

source sdc/channel_group_func.sdc

# Cut a path from the top's frame handshake, which the partition lacks
set_false_path -from [get_ports frame_ready]
