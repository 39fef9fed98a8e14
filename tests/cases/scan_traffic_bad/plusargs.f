+keep_peer_table
+scan_patterns=32
+watchdog_us=2000
