s/^  assign scan_out = {2'b00, slice_scan_out};$/  assign scan_out = {2'b00, slice_scan_out[7:1], slice_scan_out[0][3:1], scan_in[0]};/
