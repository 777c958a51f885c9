# A functional view handed off as the shift view
s/^library (xcor_slow) {$/library (xcor_shift_slow) {/
