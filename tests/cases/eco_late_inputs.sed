s/-max 5.0 \$part_inputs/-max 8.0 $part_inputs/
