# the top DEF cut off at the end of its components
/^END COMPONENTS/,$d
