# deliberate test bug: the output FIFO's clock gates replaced by buffers in the synthesised netlist
netlist=${1:-build/flow/results/ihp-sg13g2/malanga_tof/base/1_2_yosys.v}
perl -0pi -e 's/sg13g2_slgcp_1 (\\u_fifo\.\S+)\s+\(\s*\.CLK\(([^)]*)\),\s*\.GATE\([^)]*\),\s*\.GCLK\(([^)]*)\),\s*\.SCE\([^)]*\)\s*\);/sg13g2_buf_1 $1 (.A($2), .X($3));/g' "$netlist"
