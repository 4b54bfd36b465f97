s/fab_req_valid <= 1'b0;/fab_req_valid <= fab_req_valid;/
