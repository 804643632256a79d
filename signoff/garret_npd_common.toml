# macros use the project's model, since the kit's ORs each write into the old word
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chains are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["tone_data[73]"]
reason = "tag bit 9 is the upper bit of the symbol-group field, which the block does not use because it keeps its own group count; configuration beats reserve it"

# report FIFO pointers, Gray coded, two flip-flops on each side
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.rd_gray", "u_fifo.wr_gray"]
reason = "Gray-coded FIFO pointers; one bit changes per write or read"

# each reset pin, synchronized in both domains
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_rst_core.sync_stage1_reg", "u_rst_core_noc.sync_stage1_reg"]
modes = ["func"]
reason = "clk_core reset pin, synchronized into clk_core and into clk_noc to empty the FIFO read side"

[[crossing]]
scheme = "reset"
from = ["rst_noc_n"]
to = ["u_rst_noc.sync_stage1_reg", "u_rst_noc_core.sync_stage1_reg"]
modes = ["func"]
reason = "clk_noc reset pin, synchronized into clk_noc and into clk_core to empty the FIFO write side"

# FIFO words, read under the synchronized write pointer
[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_row[*].word"]
to = ["u_port.rpt_data"]
reason = "a word is written before the write pointer that makes it visible crosses, and is held until the synchronized read pointer frees it"
