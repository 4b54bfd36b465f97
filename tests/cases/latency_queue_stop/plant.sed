s/queue_room <= count_next <= 4'd3;/queue_room <= count_next <= 4'd6;/
