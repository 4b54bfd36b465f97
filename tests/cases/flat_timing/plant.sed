s/-period 889 /-period 300 /
