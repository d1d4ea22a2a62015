s/\b_1_\b/stray_1/
