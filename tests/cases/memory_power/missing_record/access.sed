/u_part0\.u_replica\.u_macro\.u_access_a macro=.* window=idle /d
