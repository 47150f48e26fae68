# expect: chain 38 forks at net
# The flop after the ECO's new register takes its scan input from the
# register file's enable again, so the chain forks there into both flops.
import re
import sys

text = sys.stdin.read()
cell = re.search(r"\\u_csr_core\.single_lane\S*\s+\((.*?)\);", text, re.S)
if cell is None:
    sys.exit("no new register in the netlist")
pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", cell.group(1)))
before = text[:cell.start()] + text[cell.end():]
bypassed = before.replace(f".SI({pins['QN']})", f".SI({pins['SI']})")
sys.stdout.write(text[:cell.start()] + cell.group(0) + bypassed[cell.start():])
