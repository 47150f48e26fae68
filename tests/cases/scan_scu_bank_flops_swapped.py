# expect: flops, the stitch gives
# Two flops far apart in the bank, so on different chains, exchange their
# scan inputs, and each chain carries on along the other one's tail.
import re
import sys

FLOPS = (r"\u_victims.g_row[20].mask_q[31]$_DFF_P_", r"\u_victims.g_row[4].mask_q[114]$_DFF_P_")

text = sys.stdin.read()
spans = []
for name in FLOPS:
    start = text.index(f" {name} ")
    end = text.index(";", start)
    match = re.compile(r"\.SI\(([^)]*)\)").search(text, start, end)
    spans.append((match.start(1), match.end(1), match.group(1)))
(first_start, first_end, first_net), (second_start, second_end, second_net) = sorted(spans)
sys.stdout.write(text[:first_start] + second_net + text[first_end:second_start] + first_net + text[second_end:])
