source flow/pvc_part/setup.tcl

# the abstract comes from the latest stage until the partition is routed
read_db $results/place.odb
file mkdir $results/views
write_abstract_lef -bloat_occupied_layers $results/views/$design.lef
