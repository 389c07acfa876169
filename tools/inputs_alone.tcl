# Time each input of a gate alone, as sign-off's timer does (the layout tool's default times the
# inputs that carry one signal as switching together)
set_joint_inputs 0
