s/^scan_utilization=.*/scan_utilization=0.5700/
