# laypnr's repair sharpens the edges of nets that it takes to run over or into hardened
# blocks, against crosstalk that no limit of the design asks about: 4,950 buffers in the
# route stage of release 1.3. Slew, capacitance and fanout limits are still repaired. The
# database keeps the setting for the later stages.
set_signoff_parts -noise_cures 0
