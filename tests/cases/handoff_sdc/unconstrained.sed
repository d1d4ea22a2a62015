/set_output_delay .*{view_data\[7\]}/d
