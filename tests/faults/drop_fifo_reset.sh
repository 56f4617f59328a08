# deliberate test bug: the output register's valid flag loses its reset
sed -i "s/      out_valid  <= 1'b0;/      out_valid  <= out_valid;/" rtl/tof_output_fifo.sv
grep -q "out_valid  <= out_valid;" rtl/tof_output_fifo.sv
