/^      req_wdata <= '0;$/a\
    end else begin\
      req_write <= !req_write;
