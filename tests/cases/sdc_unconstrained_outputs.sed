/^set_output_delay .*part_outputs$/d
