+keep_peer_table
