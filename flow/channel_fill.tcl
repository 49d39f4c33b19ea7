# The top's ECO step (ECO_SCRIPTS in flow/flow.mk). The channels' placement
# blockages (flow/channels.tcl) hold through the ECO's legalization and go just
# before its fill, so that the filler placer fills the channels' rows. The
# route stage's fill leaves them empty, and the ECO removes and places all
# fill again.
source flow/channels.tcl
proc channel_blockages_before_fill {args} {
  remove_channel_blockages
}
trace add execution filler_placement enter channel_blockages_before_fill
