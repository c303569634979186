# the dispatch valid register loads 1 at every edge
/^ *SDFH[A-Za-z0-9_]* \\u_arbiter\.disp_valid\$_/,/;/ s/\.D([^)]*)/.D(1'b1)/
