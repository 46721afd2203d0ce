# expect: away from the logic
/- u_ebuf\.u_critical\.u_macro / s/) N ;/) FN ;/
