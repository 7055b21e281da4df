/u_part0\.u_history\.u_macro_a\.u_macro\.u_access_a .* window=full /s/unknown_state=0/unknown_state=3/
