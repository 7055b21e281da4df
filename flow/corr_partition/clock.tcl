# Insertion from the top's clock port to every register is at most 5.1 ns and skew at most 0.7 ns,
# measured flat. The top's trunk and root gate take about 2.5 ns to the partition's clock pin, so this
# tree is built for the least insertion, its own skew held to 0.25 ns. The top balances its own
# registers against the latency that the partition's views give.
clock_tree_synthesis -buf_list $clock_buffers -root_buf sg13g2_buf_16 \
  -sink_clustering_size $cluster_size \
  -max_skew 0.25
