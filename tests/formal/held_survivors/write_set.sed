s/^      req_write <= 1'b0;$/      req_write <= 1'b1;/
/^      req_wdata <= '0;$/a\
    end else begin\
      req_write <= 1'b1;
