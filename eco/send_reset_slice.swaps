# The slice's reset register, asserted by rst_n at once
rst$_DFF_P_=rst$_DFF_PN1_
