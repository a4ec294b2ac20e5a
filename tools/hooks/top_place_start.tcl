# Top placement, before global placement

# The router's repair also sharpens the edges of nets that run into or over
# hardened blocks, against crosstalk from their neighbours. Sign-off times no
# crosstalk and no limit asks for it, and at the top these cures took most of
# 24,500 buffers, 7,767 of them after global routing alone. The setting stays
# in the database for the later stages.
set_signoff_parts -noise_cures 0
