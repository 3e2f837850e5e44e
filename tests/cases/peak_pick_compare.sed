# Window a takes the lead from the first peak on a tie as well.
s/(value_a > first_sum)/(value_a >= first_sum)/
