s/end else if (reset_edges != 4'd8) begin/end else if (1'b0) begin/
s/end else if (read_reset_edges != 4'd8) begin/end else if (1'b0) begin/
