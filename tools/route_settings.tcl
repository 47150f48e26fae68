# Repair on global routes would buffer every net into or over a bank
# against crosstalk; sign-off times without it
set_signoff_parts -noise_cures 0
