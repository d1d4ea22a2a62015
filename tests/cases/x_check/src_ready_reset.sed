# src_ready loses its reset and holds its start value while the core is in reset
/^ *if (port_reset) begin$/,/^ *end else begin$/ {
  /src_ready <= 1'b0;/d
}
