s/^FIGURE search_end_ns 300000$/FIGURE search_end_ns 300008/
