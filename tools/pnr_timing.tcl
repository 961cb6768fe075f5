# Gates whose inputs share one signal are timed input by input, as sign-off times them. Switching
# together moved port holds by up to 21 ps and setups by up to 10 ps at SS.
set_joint_inputs 0
