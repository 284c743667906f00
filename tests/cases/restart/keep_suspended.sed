# mm_transmit keeps its suspended preemptable frame through a lane flush
/end else if (lane_flush) begin/{
n
s/suspended <= 1'b0;/suspended <= suspended;/
}
