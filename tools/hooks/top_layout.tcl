# laypnr settings of the top's layout, kept in the database from the floorplan on
# Its repairs would also buffer the nets into and over the hardened partitions
# against crosstalk, which no limit asks for, and fill the spine's lanes with
# buffers. Those cures are turned off.
set_signoff_parts -noise_cures 0
