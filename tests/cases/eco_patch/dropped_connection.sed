/^connect r1\$_DFF_P_ D /d
