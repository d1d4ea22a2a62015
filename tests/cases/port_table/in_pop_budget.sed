s/^\(set_output_delay \)[0-9.]*\( .* -max .*{in_pop}\]\)$/\1480.0000\2/
