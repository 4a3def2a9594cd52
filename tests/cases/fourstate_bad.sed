# Deliberate fault for the four-state check: eq_valid loses its reset
s/^\( *\)eq_valid      <= 1'b0;/\1eq_valid      <= 1'bx;/
