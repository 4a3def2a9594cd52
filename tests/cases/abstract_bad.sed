# deliberate test bug: one VDD stripe moved by one TopMetal1 pitch and the Metal4 obstruction cut short
s/RECT  971\.98 11\.12 975\.98 1017\.04 ;/RECT  974.26 11.12 978.26 1017.04 ;/
/LAYER Metal4 ;/{n;s/RECT  10\.08 0 1027\.2 1017\.45 ;/RECT  10.08 0 1027.2 1000.0 ;/}
