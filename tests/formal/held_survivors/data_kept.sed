/^      req_wdata <= '0;$/i\
    end else begin
