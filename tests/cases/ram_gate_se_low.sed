s/\.SE   (scan_en)/.SE   (1'b0)/
