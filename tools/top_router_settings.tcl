# Router settings of the top

# Turn off laypnr's noise cures and its buffering around hardened blocks.
# After global routing they asked for buffers on 6,110 nets that run into
# or over the slices (RSZ-9972), 7,390 buffers in all, for crosstalk that
# no limit of the specification covers. The setting is kept in the
# database, so the later stages inherit it.
set_signoff_parts -noise_cures 0 -block_copies 0
puts "top router settings: noise cures and block-copy buffering off"
