# expect: chain 38 forks at net
# The flop after the ECO's new register takes its scan input from the
# register file's enable again, so the chain forks there into both flops.
# Repair may have put a buffer on the new register's output, so the scan
# input is looked for behind buffers too.
import re
import sys

text = sys.stdin.read()
cell = re.search(r"\\u_csr_core\.single_lane\S*\s+\((.*?)\);", text, re.S)
if cell is None:
    sys.exit("no new register in the netlist")
pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", cell.group(1)))
outputs = {pins["QN"]}
for buffer in re.finditer(r"^\s*BUF\w+\s+\S+\s+\((.*?)\);", text, re.S | re.M):
    buffer_pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", buffer.group(1)))
    if buffer_pins.get("A") in outputs:
        outputs.add(buffer_pins["Y"])
scan_input = re.compile(r"\.SI\((" + "|".join(re.escape(net) for net in outputs) + r")\)")
head = scan_input.sub(f".SI({pins['SI']})", text[:cell.start()])
tail = scan_input.sub(f".SI({pins['SI']})", text[cell.end():])
sys.stdout.write(head + cell.group(0) + tail)
