/u_report_queue.* port=B window=full /s/ edges_110=/ edges_110 /
