# Deliberate fault for the four-state check: the coefficient gate's enable takes an unknown term
s/(!rst_n || {table_coeff\[0\]/(1'bx || {table_coeff[0]/
