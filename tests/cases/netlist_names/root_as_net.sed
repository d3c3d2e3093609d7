# The scan_en root buffer named as the net that it drives
s/ scan_en_root_buffer_0 (/ scan_en_root_0 (/
