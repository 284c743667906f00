# bit 0 of class 0's free count in the port queues loses its reset
/class_count\[0\]\$_DFFE[A-Z0-9_]* *(/,/);/ s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
