s/get_ports {src_valid}/get_ports {src_valid_in}/
